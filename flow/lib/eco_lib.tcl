# metal-only changes on a routed database: spares, connections and the nets to route again

set ::eco_touched {}
set ::eco_used {}

proc eco_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc eco_new_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  eco_touch $net
  return $net
}

proc eco_touch {net} {
  if {$net ni $::eco_touched} {
    lappend ::eco_touched $net
  }
}

proc eco_xy {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc eco_iterm_xy {iterm} {
  eco_xy [$iterm getBBox]
}

proc eco_instance_xy {inst} {
  eco_xy [$inst getBBox]
}

proc eco_distance {a b} {
  expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco: [$net getName] has no driver"
}

proc eco_sequential {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# registers and ports that a net's logic reads
proc eco_cone_registers {net} {
  set found {}
  set seen {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    if {[llength [$current getBTerms]] > 0} {
      lappend found "port [[lindex [$current getBTerms] 0] getName]"
    }
    set driver [eco_driver $current]
    set inst [$driver getInst]
    if {[eco_sequential $inst]} {
      lappend found [$inst getName]
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
  }
  lsort -unique $found
}

# cluster kind master instance x y, as the spare stage lists them
proc eco_read_spares {file} {
  set input [open $file r]
  set spares {}
  while {[gets $input line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    if {[llength $line] != 6} {
      error "eco: unreadable spare line '$line' in $file"
    }
    lappend spares $line
  }
  close $input
  if {[llength $spares] == 0} {
    error "eco: no spares in $file"
  }
  return $spares
}

proc eco_tie_net {net} {
  if {$net eq "NULL"} {
    return 0
  }
  set driver [eco_driver $net]
  expr {[[[$driver getInst] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}}
}

# a spare is free while no function net reaches it: every input on a tie, every output open
proc eco_free {inst} {
  if {$inst in [lmap entry $::eco_used {lindex $entry 0}]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
    if {[$iterm isInputSignal] && ![eco_tie_net [$iterm getNet]]} {
      return 0
    }
  }
  return 1
}

# Wires that the change must keep, on the layer above the cells' pins, can leave a pin no place for a
# via that clears them, and the router then shorts to them. A spare with such a pin among those that
# it will use is passed over. A via of the given kind is tried at every point of the pin on a 10 nm grid.
proc eco_pins_blocked {inst pins via_name} {
  set tech [[ord::get_db] getTech]
  set via [$tech findVia $via_name]
  if {$via eq "NULL"} {
    error "eco: no via $via_name"
  }
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] == 1} {
      set cut_pad $box
    } elseif {[$layer getType] eq "ROUTING"} {
      set top_pad $box
      set top_layer $layer
    }
  }
  set space [$top_layer getSpacing]
  set own {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend own [$iterm getNet]
    }
  }

  # held shapes on the via's top layer near the cell, grown by the spacing and the via's pad
  set area [$inst getBBox]
  set margin [expr {$space + 1000}]
  set near {}
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net [[ord::get_db_block] getNets] {
    if {$net in $own} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set found 0
        foreach box [[$shape getTechVia] getBoxes] {
          if {[$box getTechLayer] eq $top_layer} {
            set x [expr {[$shape xMin] - [[[$shape getTechVia] getBBox] xMin]}]
            set y [expr {[$shape yMin] - [[[$shape getTechVia] getBBox] yMin]}]
            set rect [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            set found 1
          }
        }
        if {!$found} continue
      } elseif {[$shape getTechLayer] eq $top_layer} {
        set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      } else {
        continue
      }
      lassign $rect x1 y1 x2 y2
      if {$x2 < [$area xMin] - $margin || $x1 > [$area xMax] + $margin || $y2 < [$area yMin] - $margin || $y1 > [$area yMax] + $margin} continue
      lappend near [list [expr {$x1 - $space - [$top_pad xMax]}] [expr {$y1 - $space - [$top_pad yMax]}] \
        [expr {$x2 + $space - [$top_pad xMin]}] [expr {$y2 + $space - [$top_pad yMin]}] [$net getName]]
    }
  }

  # via origins that keep the cut pad inside the pin
  set blocked {}
  set origin [[$inst getBBox] xMin]
  foreach pin $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: [$inst getName] has no pin $pin"
    }
    set reachable 0
    set by {}
    set transform [$inst getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getRoutingLevel] != 1} continue
        set rect [odb::Rect]
        $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
        $transform apply $rect
        for {set x [expr {[$rect xMin] - [$cut_pad xMin]}]} {$x <= [$rect xMax] - [$cut_pad xMax]} {incr x 10} {
          for {set y [expr {[$rect yMin] - [$cut_pad yMin]}]} {$y <= [$rect yMax] - [$cut_pad yMax]} {incr y 10} {
            set clear 1
            foreach entry $near {
              lassign $entry x1 y1 x2 y2 name
              if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
                set clear 0
                if {$name ni $by} {
                  lappend by $name
                }
                break
              }
            }
            if {$clear} {
              set reachable 1
              break
            }
          }
          if {$reachable} break
        }
        if {$reachable} break
      }
      if {$reachable} break
    }
    if {!$reachable} {
      lappend blocked "$pin by [join $by {, }]"
    }
  }
  return $blocked
}

# the free spare of a kind with the least Manhattan distance to the points that it joins, summed
proc eco_nearest_spare {spares kind points pins} {
  set ranked {}
  foreach spare $spares {
    lassign $spare cluster spare_kind master name
    if {$spare_kind ne $kind} continue
    set inst [eco_instance $name]
    if {[[$inst getMaster] getName] ne $master} {
      error "eco: spare $name is a [[$inst getMaster] getName], listed as $master"
    }
    if {![eco_free $inst]} continue
    set distance 0
    foreach point $points {
      set distance [expr {$distance + [eco_distance [eco_instance_xy $inst] $point]}]
    }
    lappend ranked [list $distance $inst $cluster]
  }
  foreach entry [lsort -real -index 0 $ranked] {
    lassign $entry distance inst cluster
    set covered [eco_pins_blocked $inst $pins Via1_YY]
    if {[llength $covered] == 0} {
      lappend ::eco_used [list $inst $cluster $kind]
      puts [format "eco: %s for %s, %.1f um to the points that it joins" [$inst getName] $kind $distance]
      return $inst
    }
    puts "eco: [$inst getName] passed over, no via clears the held wires on [join $covered {; }]"
  }
  error "eco: no free spare of kind $kind"
}

# a pin leaves its net, whose wiring then goes, and joins another
proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    eco_touch $old
    set old_touch [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_touch
  }
  set net_touch [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_touch
  eco_touch $net
  $inst setDoNotTouch $touch
}

proc eco_move {iterm net} {
  eco_connect [$iterm getInst] [[$iterm getMTerm] getName] $net
}

# Writes the edited database without the touched nets' wiring, the list of those nets, and the spares
# used with the distance from each of their pins to the pins that it joins.
proc eco_write {results} {
  set report [open $results/reports/eco_plan.rpt w]
  puts $report "# spare cluster kind master x_um y_um pin net joined_pin distance_um"
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach entry $::eco_used {
    lassign $entry inst cluster kind
    lassign [eco_instance_xy $inst] x y
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        puts $report [format "%s %s %s %s %.2f %.2f %s %s %s/%s %.1f" [$inst getName] $cluster $kind \
          [[$inst getMaster] getName] [expr {$x / $dbu}] [expr {$y / $dbu}] [[$iterm getMTerm] getName] [$net getName] \
          [[$other getInst] getName] [[$other getMTerm] getName] [eco_distance [eco_iterm_xy $iterm] [eco_iterm_xy $other]]]
      }
    }
  }
  close $report

  set list [open $results/eco_spares.txt w]
  puts $list "# instance cluster kind master"
  foreach entry $::eco_used {
    lassign $entry inst cluster kind
    puts $list "[$inst getName] $cluster $kind [[$inst getMaster] getName]"
  }
  close $list

  set list [open $results/eco_nets.txt w]
  foreach net $::eco_touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts $list [$net getName]
  }
  close $list
  puts "eco: [llength $::eco_used] spares used, [llength $::eco_touched] nets to route"
  write_db $results/edit.odb
  write_def $results/edit.def
}
