# Synthesis names only registers after their unit, so the regions also take cells by connection:
# the flops within one gate of a pad or a bank output.
proc registers_at {net toward depth} {
  set found {}
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 9} {
    return $found
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst isPad] || [$inst isBlock]} continue
    if {$toward eq "load" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
    if {[[$inst getMaster] isSequential]} {
      lappend found $inst
    } elseif {$depth > 0} {
      set behind {}
      foreach next [$inst getITerms] {
        if {$toward eq "load" ? [$next isOutputSignal] : [$next isInputSignal]} {
          lappend behind {*}[registers_at [$next getNet] $toward [expr {$depth - 1}]]
        }
      }
      if {[llength $behind] > 0} {
        lappend found $inst {*}$behind
      }
    }
  }
  return $found
}

proc fence_cells {block name box insts} {
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [lsort -unique $insts] {
    if {[$inst getGroup] eq "NULL" && ![$inst isBlock] && ![$inst isPad]} {
      $group addInst $inst
      incr count
    }
  }
  if {$count == 0} {
    error "floorplan: region $name finds no cell"
  }
  puts "floorplan: region $name holds $count cells"
}

# capture and launch flops at their pads
foreach side {west north east south} {
  set members {}
  foreach token $pad_order($side) {
    if {[dict exists $supply_pads $token]} continue
    set pad [pad_instance $block $token $side $supply_pads]
    set p2c [$pad findITerm p2c]
    if {$p2c ne "NULL"} {
      lappend members {*}[registers_at [$p2c getNet] load 1]
    } else {
      lappend members {*}[registers_at [[$pad findITerm c2p] getNet] driver 1]
    }
  }
  fence_cells $block pads_$side [dict get $pad_strips $side] $members
}

# each bank's own cells and read-data register along its pin edge
# The request registers stay free: they sit at the crossbar, so that the wire to the bank covers hold.
dict for {bank strip} $bank_strips {
  set macro [$block findInst [format $bank_instance $bank]]
  set members {}
  foreach inst [$block getInsts] {
    if {[string match [format $bank_cells $bank] [$inst getName]]} {
      lappend members $inst
    }
  }
  foreach iterm [$macro getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend members {*}[registers_at [$iterm getNet] load 1]
    }
  }
  fence_cells $block bank$bank $strip $members
}
