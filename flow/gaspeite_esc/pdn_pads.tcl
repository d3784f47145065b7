# pdngen joins the ring to the pads only on the west and east sides, and there not to the VDD pads,
# whose TopMetal2 is blocked over their rails. Each core supply pad without a join gets a stub:
# VDD on TopMetal2 onto the pad's own TopMetal2 pin, VSS on TopMetal1 onto the pad's vss rail,
# passing under the outer VDD ring.
proc pad_side {inst die} {
  set box [$inst getBBox]
  set distance [list west [$box xMin] south [$box yMin] east [expr {$die - [$box xMax]}] north [expr {$die - [$box yMax]}]]
  return [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
}

proc net_boxes {block net_name layer_name} {
  set boxes {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer_name} {
        lappend boxes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax] [$wire getWireShapeType]]
      }
    }
  }
  return $boxes
}

# a master's box placed by the instance's orientation, in database units
proc placed_box {inst box} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set origin [$inst getBBox]
  set x [$origin xMin]
  set y [$origin yMin]
  set corners {}
  foreach {px py} $box {
    switch [$inst getOrient] {
      R0 {lappend corners [expr {$x + $px}] [expr {$y + $py}]}
      R90 {lappend corners [expr {$x + $height - $py}] [expr {$y + $px}]}
      R180 {lappend corners [expr {$x + $width - $px}] [expr {$y + $height - $py}]}
      R270 {lappend corners [expr {$x + $py}] [expr {$y + $width - $px}]}
      MY {lappend corners [expr {$x + $width - $px}] [expr {$y + $py}]}
      MX {lappend corners [expr {$x + $px}] [expr {$y + $height - $py}]}
      MXR90 {lappend corners [expr {$x + $py}] [expr {$y + $px}]}
      MYR90 {lappend corners [expr {$x + $height - $py}] [expr {$y + $width - $px}]}
    }
  }
  lassign $corners ax ay bx by
  return [list [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]
}

# the pin shape on the core side of the pad
proc inner_pin {inst pin_name layer_name} {
  foreach mpin [[[$inst findITerm $pin_name] getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] eq $layer_name && [$shape yMin] > [[$inst getMaster] getHeight] / 2} {
        return [placed_box $inst [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
      }
    }
  }
  error "pdn: [$inst getName] has no $pin_name pin on $layer_name toward the core"
}

proc widest_gap {low high blocked} {
  set best {}
  set start $low
  foreach span [lsort -integer -index 0 $blocked] {
    lassign $span from to
    if {$to <= $low || $from >= $high} continue
    if {$from > $start && ($best eq {} || $from - $start > [lindex $best 1] - [lindex $best 0])} {
      set best [list $start [expr {min($from, $high)}]]
    }
    set start [expr {max($start, $to)}]
  }
  if {$high > $start && ($best eq {} || $high - $start > [lindex $best 1] - [lindex $best 0])} {
    set best [list $start $high]
  }
  return $best
}

proc add_pad_stub {block inst net_name side} {
  set dbu [$block getDbUnitsPerMicron]
  set tech [ord::get_db_tech]
  set vertical_row [expr {$side in {west east}}]
  if {$net_name eq "VDD"} {
    set layer TopMetal2
    lassign [inner_pin $inst vdd TopMetal2] px0 py0 px1 py1
  } else {
    set layer TopMetal1
    lassign [inner_pin $inst vss TopMetal1] px0 py0 px1 py1
  }
  set ring_layer [expr {$vertical_row ? "TopMetal1" : "TopMetal2"}]

  # ring wire beside the pad
  set ring {}
  foreach box [net_boxes $block $net_name $ring_layer] {
    lassign $box rx0 ry0 rx1 ry1 type
    set along [expr {$vertical_row ? $ry0 <= $py0 && $ry1 >= $py1 : $rx0 <= $px0 && $rx1 >= $px1}]
    set gap [expr {$vertical_row ? min(abs($rx0 - $px1), abs($px0 - $rx1)) : min(abs($ry0 - $py1), abs($py0 - $ry1))}]
    if {$type eq "RING" && $along && ($ring eq {} || $gap < [lindex $ring 0])} {
      set ring [list $gap $rx0 $ry0 $rx1 $ry1]
    }
  }
  if {$ring eq {}} {
    error "pdn: no $net_name ring beside [$inst getName]"
  }
  lassign $ring gap rx0 ry0 rx1 ry1
  if {$vertical_row} {
    set cross [list [expr {min($px0, $rx0)}] [expr {max($px1, $rx1)}]]
    set span [list $py0 $py1]
  } else {
    set cross [list [expr {min($py0, $ry0)}] [expr {max($py1, $ry1)}]]
    set span [list $px0 $px1]
  }

  # room beside the other net's wires on the stub's layer
  set spacing [expr {5 * $dbu}]
  set blocked {}
  foreach box [net_boxes $block [expr {$net_name eq "VDD" ? "VSS" : "VDD"}] $layer] {
    lassign $box bx0 by0 bx1 by1
    if {$vertical_row && $bx1 + $spacing > [lindex $cross 0] && $bx0 - $spacing < [lindex $cross 1]} {
      lappend blocked [list [expr {$by0 - $spacing}] [expr {$by1 + $spacing}]]
    } elseif {!$vertical_row && $by1 + $spacing > [lindex $cross 0] && $by0 - $spacing < [lindex $cross 1]} {
      lappend blocked [list [expr {$bx0 - $spacing}] [expr {$bx1 + $spacing}]]
    }
  }
  set room [widest_gap {*}$span $blocked]
  if {$room eq {} || [lindex $room 1] - [lindex $room 0] < 4 * $dbu} {
    error "pdn: no room for a $net_name stub to [$inst getName]"
  }
  lassign $room low high
  set width [expr {min($high - $low, 30 * $dbu)}]
  set low [expr {($low + $high - $width) / 20 * 10}]
  set high [expr {$low + $width}]

  if {$vertical_row} {
    set stub [list [lindex $cross 0] $low [lindex $cross 1] $high]
  } else {
    set stub [list $low [lindex $cross 0] $high [lindex $cross 1]]
  }
  set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  odb::dbSBox_create $swire [$tech findLayer $layer] {*}$stub STRIPE

  # A strap of the stub's own net that ends short of it by less than the spacing breaks the layer's
  # spacing rule (1.6 um from an east VDD stub on the 32 KB die), so a bridge joins them outside the pad.
  foreach box [net_boxes $block $net_name $layer] {
    lassign $box bx0 by0 bx1 by1
    if {$vertical_row} {
      lassign [list $bx0 $bx1 $by0 $by1] across_low across_high from to
    } else {
      lassign [list $by0 $by1 $bx0 $bx1] across_low across_high from to
    }
    set across_low [expr {max($across_low, [lindex $cross 0])}]
    set across_high [expr {min($across_high, [lindex $cross 1])}]
    if {$across_low >= $across_high} continue
    if {$from > $high && $from - $high < $spacing} {
      set gap [list $high $from]
    } elseif {$to < $low && $low - $to < $spacing} {
      set gap [list $to $low]
    } else {
      continue
    }
    if {$vertical_row} {
      set bridge [list $across_low [lindex $gap 0] $across_high [lindex $gap 1]]
    } else {
      set bridge [list [lindex $gap 0] $across_low [lindex $gap 1] $across_high]
    }
    odb::dbSBox_create $swire [$tech findLayer $layer] {*}$bridge STRIPE
  }

  # cuts where the stub crosses a ring wire on the other top metal, clear of the grid's own cuts
  if {$layer ne $ring_layer} {
    set via [$tech findVia TopVia2EWNS]
    set pitch [expr {round(1.96 * $dbu)}]
    set margin [expr {round(0.95 * $dbu)}]
    set keep_off [expr {round((0.45 + 1.06 - 0.5) * $dbu)}]
    lassign $stub sx0 sy0 sx1 sy1
    set cut_boxes {}
    foreach net {VDD VSS} {
      foreach swire_old [[$block findNet $net] getSWires] {
        foreach wire [$swire_old getWires] {
          if {[$wire isVia] && [$wire xMax] > $sx0 && [$wire xMin] < $sx1 && [$wire yMax] > $sy0 && [$wire yMin] < $sy1} {
            lappend cut_boxes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
          }
        }
      }
    }
    for {set x [expr {max($sx0, $rx0) + $margin}]} {$x <= min($sx1, $rx1) - $margin} {incr x $pitch} {
      for {set y [expr {max($sy0, $ry0) + $margin}]} {$y <= min($sy1, $ry1) - $margin} {incr y $pitch} {
        set free 1
        foreach box $cut_boxes {
          lassign $box bx0 by0 bx1 by1
          if {$x + $keep_off > $bx0 && $x - $keep_off < $bx1 && $y + $keep_off > $by0 && $y - $keep_off < $by1} {
            set free 0
            break
          }
        }
        if {$free} {
          odb::dbSBox_create $swire $via $x $y STRIPE
        }
      }
    }
  }
}

set block [ord::get_db_block]
set die_dbu [[$block getDieArea] xMax]
if {[[$block getDieArea] yMax] != $die_dbu || [[$block getDieArea] xMin] != 0 || [[$block getDieArea] yMin] != 0} {
  error "pdn: the die is no square from the origin"
}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    sg13g2_IOPadVdd {
      add_pad_stub $block $inst VDD [pad_side $inst $die_dbu]
    }
    sg13g2_IOPadVss {
      set side [pad_side $inst $die_dbu]
      if {$side in {north south}} {
        add_pad_stub $block $inst VSS $side
      }
    }
  }
}
