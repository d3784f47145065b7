# read-data flops past the end of their bank strip
# The strips are cut to the square, so these flops would capture over a long wire and the repair would size
# its drivers down to the design's worst slack. They stand outside the halo at their own A_DOUT pin instead,
# and the long wire moves into the cycle to the crossbar. The move comes before the chains are stitched,
# because chain heads moved after it landed away from their scan-in pads and broke the scan-in window.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# repeaters from an output pin to the one flop that it feeds, and their inversions
proc read_path {iterm} {
  set net [$iterm getNet]
  set repeaters {}
  set inversions 0
  while {$net ne "NULL"} {
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
      return {}
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      return [list $load $repeaters $inversions]
    }
    set cell [get_lib_cells -quiet */[$master getName]]
    if {$cell eq "" || !([$cell is_buffer] || [$cell is_inverter])} {
      return {}
    }
    if {[$cell is_inverter]} {
      incr inversions
    }
    lappend repeaters $inst
    set net NULL
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        set net [$output getNet]
      }
    }
  }
  return {}
}

# distance from a spot to the nearest row segment long enough for the flop
proc room_distance {x y width height} {
  set best -1
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box xMax] - [$box xMin] < $width} continue
    set dx [expr {max(0, max([$box xMin] - $x, $x + $width - [$box xMax]))}]
    set dy [expr {max(0, max([$box yMin] - $y, $y + $height - [$box yMax]))}]
    if {$best < 0 || $dx + $dy < $best} {
      set best [expr {$dx + $dy}]
    }
  }
  return $best
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set macros {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    lappend macros $inst
  }
}

set banks 0
set moved 0
set removed 0
set kept 0
set room_limit [expr {20 * $dbu}]
foreach macro $macros {
  set outputs [lsearch -all -inline -glob [lmap iterm [$macro getITerms] {[$iterm getMTerm] getName}] A_DOUT*]
  if {[llength $outputs] == 0} continue
  incr banks
  set box [$macro getBBox]
  set halo [$macro getHalo]
  if {$halo eq "NULL"} {
    error "read flops: [$macro getName] has no halo"
  }
  set count 0
  set farthest 0
  foreach name $outputs {
    set pin [$macro findITerm $name]
    if {[$pin getNet] eq "NULL"} continue
    set path [read_path $pin]
    if {$path eq {}} {
      error "read flops: [$macro getName]/$name reaches no single flop through repeaters"
    }
    lassign $path load repeaters inversions
    set flop [$load getInst]
    set group [$flop getGroup]
    if {$group eq "NULL" || [$group getRegion] eq "NULL"} continue
    set strip [lindex [[$group getRegion] getBoundaries] 0]

    # past the strip's end along its long side
    lassign [centre [$pin getBBox]] pin_x pin_y
    if {[$strip getDX] > [$strip getDY]} {
      set along $pin_x
      set low [$strip xMin]
      set high [$strip xMax]
    } else {
      set along $pin_y
      set low [$strip yMin]
      set high [$strip yMax]
    }
    if {$along >= $low && $along <= $high} continue
    if {$inversions % 2} {
      error "read flops: [$macro getName]/$name reaches [$flop getName] through $inversions inverters"
    }

    # outside the halo, on the pin's line
    set master [$flop getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set gaps [list \
      [expr {$pin_x - [$box xMin]}] [expr {[$box xMax] - $pin_x}] \
      [expr {$pin_y - [$box yMin]}] [expr {[$box yMax] - $pin_y}]]
    set edge [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
    switch $edge {
      0 {set x [expr {[$box xMin] - [$halo xMin] - $width}]; set y [expr {$pin_y - $height / 2}]}
      1 {set x [expr {[$box xMax] + [$halo xMax]}]; set y [expr {$pin_y - $height / 2}]}
      2 {set x [expr {$pin_x - $width / 2}]; set y [expr {[$box yMin] - [$halo yMin] - $height}]}
      3 {set x [expr {$pin_x - $width / 2}]; set y [expr {[$box yMax] + [$halo yMax]}]}
    }

    # a spot with no row long enough for the flop within 20 um, as in a channel narrower than a scan flop, would
    # send it far away at legalization, so the flop stays in its strip
    set room [room_distance $x $y $width $height]
    if {$room < 0 || $room > $room_limit} {
      incr kept
      continue
    }

    # repeaters out, the flop on the pin's net
    set first [$pin getNet]
    foreach repeater $repeaters {
      foreach iterm [$repeater getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
          $iterm disconnect
          odb::dbNet_destroy $net
        }
      }
      odb::dbInst_destroy $repeater
      incr removed
    }
    if {[llength $repeaters] > 0} {
      $load connect $first
    }

    lassign [centre [$flop getBBox]] flop_x flop_y
    set farthest [expr {max($farthest, abs($flop_x - $pin_x) + abs($flop_y - $pin_y))}]
    $group removeInst $flop
    $flop setLocation [expr {round($x)}] [expr {round($y)}]
    $flop setPlacementStatus PLACED
    incr count
  }
  incr moved $count
  puts [format "read flops: %s, %d of %d flops moved to their pins, farthest %.1f um away before" \
    [$macro getName] $count [llength $outputs] [expr {$farthest / double($dbu)}]]
}
if {$banks == 0} {
  error "read flops: no bank with A_DOUT pins"
}
puts "read flops: $moved flops moved and $removed repeaters taken out on $banks banks, $kept kept in their strips for want of room at the pin"
