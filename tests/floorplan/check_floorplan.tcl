set root [file normalize [file join [file dirname [info script]] .. ..]]

if {![info exists ::env(FLOORPLAN_DEF)] || ![file exists $::env(FLOORPLAN_DEF)]} {
  puts "FAIL setup: FLOORPLAN_DEF names no DEF file"
  puts "0 passed, 1 failed"
  exit 1
}

# the chip's own targets, which need its views loaded
set chip_name [expr {[info exists ::env(CHIP)] ? $::env(CHIP) : "64k"}]
puts "chip $chip_name"
source $root/flow/gaspeite_esc/chip_$chip_name.tcl
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef
read_lef $kit/sg13g2_sram/lef/$bank_master.lef
source $root/flow/gaspeite_esc/floorplan_settings.tcl
read_def $::env(FLOORPLAN_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set passed 0
set failed 0

proc check {name faults} {
  upvar #0 passed passed failed failed
  if {[llength $faults] == 0} {
    puts "PASS $name"
    incr passed
  } else {
    puts "FAIL $name: [llength $faults] faults, such as"
    foreach fault [lrange $faults 0 4] {
      puts "  $fault"
    }
    incr failed
  }
}

proc microns {value} {
  upvar #0 dbu dbu
  return [expr {double($value) / $dbu}]
}

proc box_um {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc same {a b} {
  return [expr {abs($a - $b) < 0.001}]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc inside {inner outer} {
  lassign $inner ax0 ay0 ax1 ay1
  lassign $outer bx0 by0 bx1 by1
  return [expr {$ax0 >= $bx0 - 0.001 && $ay0 >= $by0 - 0.001 && $ax1 <= $bx1 + 0.001 && $ay1 <= $by1 + 0.001}]
}

proc grow {box margin} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

# master shape in placed coordinates, from the orientation and the placed outline
proc place_shape {inst shape} {
  set master [$inst getMaster]
  set width [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  lassign [box_um [$inst getBBox]] x y
  set corners {}
  foreach {px py} [list [lindex $shape 0] [lindex $shape 1] [lindex $shape 2] [lindex $shape 3]] {
    switch [$inst getOrient] {
      R0 {set point [list [expr {$x + $px}] [expr {$y + $py}]]}
      R90 {set point [list [expr {$x + $height - $py}] [expr {$y + $px}]]}
      R180 {set point [list [expr {$x + $width - $px}] [expr {$y + $height - $py}]]}
      R270 {set point [list [expr {$x + $py}] [expr {$y + $width - $px}]]}
      MY {set point [list [expr {$x + $width - $px}] [expr {$y + $py}]]}
      MX {set point [list [expr {$x + $px}] [expr {$y + $height - $py}]]}
      MXR90 {set point [list [expr {$x + $py}] [expr {$y + $px}]]}
      MYR90 {set point [list [expr {$x + $height - $py}] [expr {$y + $width - $px}]]}
    }
    lappend corners {*}$point
  }
  lassign $corners ax ay bx by
  return [list [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]
}

# die and core
set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
set faults {}
lassign $die x0 y0 x1 y1
if {!([same $x0 0] && [same $y0 0] && [same $x1 $die_size] && [same $y1 $die_size])} {
  lappend faults "die $die, derived 0 0 $die_size $die_size"
}
lassign $core x0 y0 x1 y1
if {!([same $x0 $core_x0] && [same $y0 $core_y0] && [same $x1 $core_x1] && [same $y1 $core_y1])} {
  lappend faults "core $core, derived $core_x0 $core_y0 $core_x1 $core_y1"
}
check "die square and sized as derived ($die_size um)" $faults

# utilization of cells and banks over the core
set cell_sum 0.0
set bank_sum 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set bank_sum [expr {$bank_sum + $area}]
  } elseif {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
    set cell_sum [expr {$cell_sum + $area}]
  }
}
set core_area [expr {([lindex $core 2] - [lindex $core 0]) * ([lindex $core 3] - [lindex $core 1])}]
set placed_utilization [expr {($cell_sum + $bank_sum) / $core_area}]
set faults {}
if {abs($placed_utilization - $utilization) > 0.05} {
  lappend faults [format "utilization %.3f of cells %.0f um2 and banks %.0f um2, planned %.2f within 0.05" \
    $placed_utilization $cell_sum $bank_sum $utilization]
}
check [format "utilization %.1f%%" [expr {100 * $placed_utilization}]] $faults

# banks: place, orientation, pin edge, halo
set bank_boxes {}
set faults {}
set found 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    incr found
  }
}
if {$found != $bank_count} {
  lappend faults "$found banks, planned $bank_count"
}
dict for {bank place} $bank_place {
  lassign $place side orient x y
  set name [format $bank_instance $bank]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend faults "bank $bank: no instance $name"
    continue
  }
  set box [box_um [$inst getBBox]]
  dict set bank_boxes $bank $box
  if {![inside $box $core]} {
    lappend faults "bank $bank at $box lies outside the core"
  }
  if {[$inst getOrient] ne $orient} {
    lappend faults "bank $bank is [$inst getOrient], planned $orient"
  }
  if {!([same [lindex $box 0] $x] && [same [lindex $box 1] $y])} {
    lappend faults "bank $bank at [lrange $box 0 1], planned $x $y"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "bank $bank is [$inst getPlacementStatus], not fixed"
  }

  set pins {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        lappend pins [place_shape $inst [box_um $shape]]
      }
    }
  }
  set pin_box [list [tcl::mathfunc::min {*}[lmap p $pins {lindex $p 0}]] [tcl::mathfunc::min {*}[lmap p $pins {lindex $p 1}]] \
    [tcl::mathfunc::max {*}[lmap p $pins {lindex $p 2}]] [tcl::mathfunc::max {*}[lmap p $pins {lindex $p 3}]]]
  lassign $box bx0 by0 bx1 by1
  lassign $pin_box px0 py0 px1 py1
  set edges [dict create north [same $py1 $by1] south [same $py0 $by0] east [same $px1 $bx1] west [same $px0 $bx0]]
  set facing {}
  dict for {edge on} $edges {
    if {$on && ($edge in {north south} ? $py1 - $py0 < 1.0 : $px1 - $px0 < 1.0)} {
      lappend facing $edge
    }
  }
  set wanted [dict get {north south east west south north west east} $side]
  if {$facing ne $wanted} {
    lappend faults "bank $bank on the $side side has its pins on edge '$facing', not $wanted toward the centre"
  }

  set halo [$inst getHalo]
  if {$halo eq "NULL" || [microns [$halo xMin]] < $bank_halo - 0.001 || [microns [$halo yMin]] < $bank_halo - 0.001 ||
      [microns [$halo xMax]] < $bank_halo - 0.001 || [microns [$halo yMax]] < $bank_halo - 0.001} {
    lappend faults "bank $bank has no halo of $bank_halo um"
  }
}
check "banks placed, turned and facing as planned" $faults

# keep-outs: no row and no cell within a halo of a bank
set faults {}
foreach row [$block getRows] {
  set row_box [box_um [$row getBBox]]
  dict for {bank box} $bank_boxes {
    if {[overlap $row_box [grow $box [expr {$bank_halo - 0.001}]]]} {
      lappend faults "row [$row getName] enters the halo of bank $bank"
    }
  }
}
foreach inst [$block getInsts] {
  if {![$inst isCore] || ![$inst isPlaced]} continue
  set cell_box [box_um [$inst getBBox]]
  dict for {bank box} $bank_boxes {
    if {[overlap $cell_box [grow $box [expr {$bank_halo - 0.001}]]]} {
      lappend faults "[$inst getName] lies within the halo of bank $bank"
    }
  }
}
check "rows and cells keep out of the bank halos" $faults

# regions: pad flops and bank registers
set faults {}
set regions {}
dict for {side box} $pad_strips {
  dict set regions pads_$side $box
}
dict for {bank place} $bank_place {
  lassign $place side
  lassign [dict get $bank_boxes $bank] bx0 by0 bx1 by1
  set reach [expr {$bank_halo + $bank_strip_depth}]
  switch $side {
    north {set strip [list $bx0 [expr {$by0 - $reach}] $bx1 [expr {$by0 - $bank_halo}]]}
    east {set strip [list [expr {$bx0 - $reach}] $by0 [expr {$bx0 - $bank_halo}] $by1]}
    south {set strip [list $bx0 [expr {$by1 + $bank_halo}] $bx1 [expr {$by1 + $reach}]]}
    west {set strip [list [expr {$bx1 + $bank_halo}] $by0 [expr {$bx1 + $reach}] $by1]}
  }
  dict set regions bank$bank $strip
}

# strips stay inside the ring, whose corners go to the north and south strips
set ring_edges [dict create]
dict for {bank place} $bank_place {
  lassign $place side
  lassign [dict get $bank_boxes $bank] bx0 by0 bx1 by1
  dict lappend ring_edges $side [dict get [dict create west $bx1 east $bx0 south $by1 north $by0] $side]
}
set reach [expr {$bank_halo + $bank_strip_depth}]
set ring_x0 [expr {[tcl::mathfunc::max {*}[dict get $ring_edges west]] + $bank_halo}]
set ring_x1 [expr {[tcl::mathfunc::min {*}[dict get $ring_edges east]] - $bank_halo}]
set ring_y0 [expr {[tcl::mathfunc::max {*}[dict get $ring_edges south]] + $reach}]
set ring_y1 [expr {[tcl::mathfunc::min {*}[dict get $ring_edges north]] - $reach}]
dict for {bank place} $bank_place {
  lassign [dict get $regions bank$bank] x0 y0 x1 y1
  if {[lindex $place 0] in {north south}} {
    dict set regions bank$bank [list [expr {max($x0, $ring_x0)}] $y0 [expr {min($x1, $ring_x1)}] $y1]
  } else {
    dict set regions bank$bank [list $x0 [expr {max($y0, $ring_y0)}] $x1 [expr {min($y1, $ring_y1)}]]
  }
}
dict for {name box} $regions {
  set region [$block findRegion $name]
  if {$region eq "NULL"} {
    lappend faults "no region $name"
    continue
  }
  set bounds [$region getBoundaries]
  if {[llength $bounds] != 1 || ![inside [box_um [lindex $bounds 0]] [grow $box 0.01]] ||
      ![inside $box [grow [box_um [lindex $bounds 0]] 0.01]]} {
    lappend faults "region $name is not [lmap v $box {format %.2f $v}]"
  }
  set members 0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      incr members
      if {[$inst isPlaced] && ![inside [box_um [$inst getBBox]] $box]} {
        lappend faults "[$inst getName] lies outside region $name"
      }
    }
  }
  if {$members == 0} {
    lappend faults "region $name holds no cell"
  }
}
check "pad flops in their side's strip, bank registers in their strips" $faults

# pad ring
set io_start [expr {$pad_offset + $pad_depth}]
set io_end [expr {$die_size - $pad_offset - $pad_depth}]
set faults {}
foreach side {west north east south} {
  set vertical [expr {$side in {west east}}]
  set slot 0
  foreach token $pad_order($side) {
    if {[dict exists $supply_pads $token]} {
      lassign [dict get $supply_pads $token] master name
      set inst [$block findInst [format $name $side]]
      if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
        lappend faults "$side slot $slot: no $master"
        incr slot
        continue
      }
    } else {
      set inst NULL
      set port [$block findBTerm $token]
      if {$port ne "NULL"} {
        foreach iterm [[$port getNet] getITerms] {
          if {[[$iterm getInst] isPad] && [[[$iterm getInst] getMaster] getName] ne $bond_master} {
            set inst [$iterm getInst]
          }
        }
      }
      if {$inst eq "NULL"} {
        lappend faults "$side slot $slot: no pad for $token"
        incr slot
        continue
      }
    }
    lassign [box_um [$inst getBBox]] px0 py0 px1 py1
    set centre [expr {$vertical ? ($py0 + $py1) / 2 : ($px0 + $px1) / 2}]
    set planned [expr {$io_start + ($slot + 0.5) * $pad_pitch}]
    if {abs($centre - $planned) > 1.0} {
      lappend faults "$token at [format %.2f $centre] on the $side side, slot $slot at [format %.2f $planned]"
    }
    set outer [dict get [dict create west $px0 east [expr {$die_size - $px1}] south $py0 north [expr {$die_size - $py1}]] $side]
    if {![same $outer $pad_offset]} {
      lappend faults "$token is not on the $side row ([format %.2f $outer] um from the edge)"
    }
    incr slot
  }
}
check "pads in order on their sides at [format %.2f $pad_pitch] um pitch" $faults

# chain heads: the first scan flop behind each scan-in pad, through buffers and delay cells
# The nearest clk_core flops stand behind the banks, about 520 um from the pads, and the nearest
# p1_rx_clk flops up to 800 um. Release 3.0 stitched some heads across the core.
set scan_in_pins [concat [bus_bits p0_rx_data 0 7] [bus_bits p1_rx_data 0 7]]
set scan_head_reach 900.0
set faults {}
set heads 0
foreach port $scan_in_pins {
  set pad NULL
  set bterm [$block findBTerm $port]
  if {$bterm ne "NULL"} {
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[$iterm getInst] isPad] && [[[$iterm getInst] getMaster] getName] ne $bond_master} {
        set pad [$iterm getInst]
      }
    }
  }
  if {$pad eq "NULL"} {
    lappend faults "no pad for $port"
    continue
  }
  set found {}
  set nets [list [[$pad findITerm p2c] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $inst
      } elseif {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  if {[llength $found] != 1} {
    lappend faults "$port reaches [llength $found] chain heads"
    continue
  }
  incr heads
  set head [lindex $found 0]
  lassign [box_um [$pad getBBox]] px0 py0 px1 py1
  lassign [box_um [$head getBBox]] hx0 hy0 hx1 hy1
  set reach [expr {abs(($px0 + $px1 - $hx0 - $hx1) / 2) + abs(($py0 + $py1 - $hy0 - $hy1) / 2)}]
  puts [format "head %s %s %.1f um" $port [$head getName] $reach]
  if {$reach > $scan_head_reach} {
    lappend faults [format "%s head %s is %.1f um from its pad" $port [$head getName] $reach]
  }
}
check "chain heads within $scan_head_reach um of their scan-in pads" $faults

# ring of I/O cells: corners, pads and fillers abut without gaps, each pad with its bond pad
set faults {}
set spans {west {} north {} east {} south {}}
set pad_spans {west {} north {} east {} south {}}
set corners 0
foreach inst [$block getInsts] {
  if {![$inst isPad]} continue
  set master [[$inst getMaster] getName]
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  if {$master eq $io_corner} {
    incr corners
    continue
  }
  if {$master eq $bond_master} continue
  if {[same $x0 $pad_offset]} {
    set side west
    set span [list $y0 $y1]
  } elseif {[same $x1 [expr {$die_size - $pad_offset}]]} {
    set side east
    set span [list $y0 $y1]
  } elseif {[same $y0 $pad_offset]} {
    set side south
    set span [list $x0 $x1]
  } elseif {[same $y1 [expr {$die_size - $pad_offset}]]} {
    set side north
    set span [list $x0 $x1]
  } else {
    lappend faults "[$inst getName] ($master) is off the pad rows"
    continue
  }
  dict lappend spans $side $span
  if {[string match sg13g2_IOPad* $master]} {
    dict lappend pad_spans $side [list {*}$span [$inst getName]]
  }
}
if {$corners != 4} {
  lappend faults "$corners corner cells"
}
dict for {side list} $spans {
  set reach $io_start
  foreach span [lsort -real -index 0 $list] {
    lassign $span from to
    if {![same $from $reach]} {
      lappend faults "$side row: [expr {$from > $reach ? "gap" : "overlap"}] at [format %.3f $reach] um"
    }
    set reach $to
  }
  if {![same $reach $io_end]} {
    lappend faults "$side row ends at [format %.3f $reach] um, not [format %.3f $io_end]"
  }
}
set bonded 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bond_master} {
    incr bonded
  }
}
if {$bonded != 4 * $pads_per_side} {
  lappend faults "$bonded bond pads for [expr {4 * $pads_per_side}] pads"
}
check "pad ring closed by abutment, corners and bond pads in place" $faults

# a filler between every two pads and between each end pad and its corner
set faults {}
set narrowest ""
dict for {side list} $pad_spans {
  set reach $io_start
  set before "the corner"
  foreach span [concat [lsort -real -index 0 $list] [list [list $io_end $io_end "the corner"]]] {
    lassign $span from to name
    set gap [expr {$from - $reach}]
    if {$narrowest eq "" || $gap < $narrowest} {
      set narrowest $gap
    }
    if {$gap < $io_filler_min - 0.001} {
      lappend faults [format "%s row: %.3f um between %s and %s" $side $gap $before $name]
    }
    set reach $to
    set before $name
  }
}
check [format "a filler of %g um or more beside every pad (narrowest %s um)" $io_filler_min \
  [expr {$narrowest eq "" ? "none" : [format %.3f $narrowest]}]] $faults

# pad supplies by abutment
set faults {}
foreach inst [$block getInsts] {
  if {![$inst isPad] || [[$inst getMaster] getName] eq $bond_master} continue
  foreach {pin net} {iovdd IOVDD iovss IOVSS vdd VDD vss VSS} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} continue
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} {
      lappend faults "[$inst getName]/$pin is not on $net"
    }
  }
}
check "pad supplies on IOVDD, IOVSS, VDD and VSS" $faults

# routing layers and tracks
set faults {}
set tech_layers [lmap layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  $layer getName
}]
lassign [split $routing_layers -] low high
if {$low ne "Metal1" || $high ne "Metal5"} {
  lappend faults "signal layers $routing_layers, planned Metal1-Metal5"
}
set signal_layers [lrange $tech_layers [lsearch $tech_layers $low] [lsearch $tech_layers $high]]
foreach layer $signal_layers {
  if {[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] eq "NULL"} {
    lappend faults "no tracks on $layer"
  }
}
set def [open $::env(FLOORPLAN_DEF)]
set in_nets 0
while {[gets $def line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    break
  } elseif {$in_nets && [regexp {(?:ROUTED|NEW) (\S+)} $line -> layer] && $layer ni $signal_layers} {
    lappend faults "a signal wire runs on $layer: [string trim $line]"
  }
}
close $def
check "signals on $routing_layers" $faults

# supply: core ring, pads on the ring, every bank stripe reached by a via of its net
# Shapes stay in database units here, since the grid holds tens of thousands of them.
lassign [lmap value $core {expr {round($value * $dbu)}}] cx0 cy0 cx1 cy1
foreach net {VDD VSS} {
  set ring($net) {}
  set pad_zone($net) {}
  set stripe_vias($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      set box [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      if {[$wire isVia]} {
        set via [$wire getBlockVia]
        if {$via eq "NULL"} {
          set via [$wire getTechVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$wire getTechLayer] getName]]
      }
      lassign $box x0 y0 x1 y1
      if {$x0 < $cx0 || $y0 < $cy0 || $x1 > $cx1 || $y1 > $cy1} {
        lappend pad_zone($net) [list $layers $box]
      }
      if {[$wire getWireShapeType] eq "RING"} {
        lappend ring($net) [lindex $layers 0]
      }
      if {[$wire isVia] && [lindex $layers 0] eq "Metal4"} {
        lappend stripe_vias($net) $box
      }
    }
  }
}

set faults {}
foreach net {VDD VSS} {
  foreach layer {TopMetal1 TopMetal2} {
    if {[llength [lsearch -all $ring($net) $layer]] < 2} {
      lappend faults "$net has no core ring on $layer"
    }
  }
}
foreach side {west north east south} {
  foreach token {VDD VSS} {
    lassign [dict get $supply_pads $token] master name
    set inst [$block findInst [format $name $side]]
    if {$inst eq "NULL"} continue
    set pin_shapes {}
    foreach mpin [[[$inst getMaster] findMTerm [string tolower $token]] getMPins] {
      foreach shape [$mpin getGeometry] {
        set placed [lmap value [place_shape $inst [box_um $shape]] {expr {round($value * $dbu)}}]
        lappend pin_shapes [list [[$shape getTechLayer] getName] $placed]
      }
    }
    set joined 0
    foreach shape $pad_zone($token) {
      lassign $shape layers box
      foreach pin $pin_shapes {
        if {[lindex $pin 0] in $layers && [overlap $box [lindex $pin 1]]} {
          set joined 1
          break
        }
      }
      if {$joined} break
    }
    if {!$joined} {
      lappend faults "[$inst getName] does not reach the core ring"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend faults "$net grid is not connected: $message"
  }
}
check "core ring fed by the core supply pads, grid connected" $faults

set faults {}
dict for {bank box} $bank_boxes {
  set inst [$block findInst [format $bank_instance $bank]]
  set outline [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]]
  foreach net {VDD VSS} {
    set near($net) {}
    foreach via $stripe_vias($net) {
      if {[overlap $via $outline]} {
        lappend near($net) $via
      }
    }
  }
  foreach {pin net} {VDD! VDD VDDARRAY! VDD VSS! VSS} {
    set stripes 0
    set missed 0
    foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
      foreach shape [$mpin getGeometry] {
        set stripe [lmap value [place_shape $inst [box_um $shape]] {expr {round($value * $dbu)}}]
        incr stripes
        set reached 0
        foreach via $near($net) {
          if {[overlap $via $stripe]} {
            set reached 1
            break
          }
        }
        if {!$reached} {
          incr missed
        }
      }
    }
    if {$stripes == 0 || $missed > 0} {
      lappend faults "bank $bank: $missed of $stripes $pin stripes have no via of $net"
    }
  }
}
check "every bank supply stripe reached by a strap" $faults

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
