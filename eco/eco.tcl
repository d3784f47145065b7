source $::env(FLOW_LIB)/load.tcl
source $::env(FLOW_LIB)/scan.tcl

# released routed database
set ::clock_tree_built 1
read_views $corners
read_db $::env(ECO_START)
read_constraints
source $::env(ECO_PLAN)

set block [ord::get_db_block]
set db [ord::get_db]
set max_fanout 8

extract_routed $results/start.spef
set channel [open $reports/eco_timing_start.rpt w]
foreach mode {func shift} {
  foreach corner $corners {
    puts $channel [format "%-6s %-5s setup %7.3f hold %7.3f" $mode $corner \
      [worst_slack -max -scene ${mode}_$corner] [worst_slack -min -scene ${mode}_$corner]]
  }
}
close $channel

# start placement, to prove afterwards that no cell moved
array set start_place {}
foreach inst [$block getInsts] {
  set start_place([$inst getName]) [list [$inst getLocation] [$inst getOrient]]
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_distance {net point} {
  set best 1e30
  foreach iterm [$net getITerms] {
    lassign [location [$iterm getInst]] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$distance < $best} {
      set best $distance
    }
  }
  return $best
}

proc loads_of {net} {
  expr {[$net getITermCount] - ([$net getFirstOutput] eq "NULL" ? 0 : 1)}
}

proc nearest_net {names point} {
  set best ""
  set best_distance 1e30
  foreach room {1 0} {
    foreach name $names {
      set net [[ord::get_db_block] findNet $name]
      if {$net eq "NULL"} {
        error "eco: no net $name in the start database"
      }
      if {$room && [loads_of $net] >= $::max_fanout} {
        continue
      }
      set distance [net_distance $net $point]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  error "eco: no candidate among $names"
}

# nets that the plan reuses, and the equivalent nets among which the nearest is taken
array set equivalent {}
foreach entry $eco_equivalents {
  set equivalent([lindex $entry 0]) [lindex $entry 1]
}

# cells of the patch
set new_insts {}
foreach entry $eco_cells {
  lassign $entry name master
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco: cannot create $name of $master"
  }
  lappend new_insts $inst
}
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}
foreach entry $eco_flops {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: cannot create $name of $master"
  }
  lappend new_insts $inst
}

# placement targets: the centre of the start cells that each new cell connects to, then of its new neighbours
array set anchors {}
array set neighbours {}
proc add_anchor {name point} {
  lappend ::anchors($name) $point
}
set connections $eco_connections
foreach entry $eco_flops {
  lassign $entry name master pins
  foreach {pin net} $pins {
    if {[lindex $net 0] in {clock same}} continue
    lappend connections [list [db_name $name] $pin $net]
  }
}
foreach entry $connections {
  lassign $entry name pin net
  set existing [$block findNet $net]
  if {$existing ne "NULL" && (![info exists equivalent($net)] || [llength $equivalent($net)] == 1)} {
    foreach iterm [$existing getITerms] {
      add_anchor $name [location [$iterm getInst]]
    }
  } else {
    lappend neighbours($net) $name
  }
}
foreach entry $eco_reconnect {
  lassign $entry name pin net
  set inst [$block findInst $name]
  if {[info exists neighbours($net)]} {
    foreach user $neighbours($net) {
      add_anchor $user [location $inst]
    }
  }
}
array set target {}
foreach inst $new_insts {
  set name [$inst getName]
  if {[info exists anchors($name)]} {
    set sum_x 0
    set sum_y 0
    foreach point $anchors($name) {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set count [llength $anchors($name)]
    set target($name) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_insts {
    set name [$inst getName]
    set points [expr {[info exists anchors($name)] ? $anchors($name) : {}}]
    foreach {net users} [array get neighbours] {
      if {$name ni $users} continue
      foreach user $users {
        if {$user ne $name && [info exists target($user)]} {
          lappend points $target($user)
        }
      }
    }
    if {[llength $points] == 0} continue
    set sum_x 0
    set sum_y 0
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set target($name) [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  }
}
foreach inst $new_insts {
  if {![info exists target([$inst getName])]} {
    error "eco: no placement target for [$inst getName]"
  }
}

# connections, each reused net taken as the nearest of its equivalents
proc connect_pin {inst pin net_name} {
  set block [ord::get_db_block]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  if {[info exists ::equivalent($net_name)]} {
    set net [nearest_net $::equivalent($net_name) $::target([$inst getName])]
  } else {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
    }
  }
  $iterm connect $net
  return $net
}

foreach entry $eco_connections {
  lassign $entry name pin net
  connect_pin [$block findInst $name] $pin $net
}

# the tree of a clock net: every buffer below the driver of the net given
proc same_tree {net reference} {
  set block [ord::get_db_block]
  set top [tree_top [$block findNet $reference]]
  expr {[tree_top $net] eq $top}
}

proc tree_top {net} {
  if {[info exists ::tree_top_of([$net getName])]} {
    return $::tree_top_of([$net getName])
  }
  set current $net
  while {1} {
    set driver [$current getFirstOutput]
    if {$driver eq "NULL"} {
      set top [$current getName]
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {$master eq "sg13g2_IOPadIn"} {
      set top [[[[$driver getInst] findITerm pad] getNet] getName]
      break
    }
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      set top [[$driver getInst] getName]
      break
    }
    set current [[[$driver getInst] findITerm A] getNet]
  }
  set ::tree_top_of([$net getName]) $top
  return $top
}

# new registers: clock from the nearest leaf of their own tree, and a place in the scan chain
# just before the nearest flop of that leaf, which shares its clock and so holds the shift path
set chain_insert {}
set flop_clock_nets {}
foreach inst [$block getInsts] {
  if {[is_flop $inst] && [lsearch -exact $new_insts $inst] < 0} {
    lappend flop_clock_nets [[$inst findITerm CLK] getNet]
  }
}
set flop_clock_nets [lsort -unique $flop_clock_nets]
foreach entry $eco_flops {
  lassign $entry register master pins
  set name [db_name $register]
  set inst [$block findInst $name]
  foreach {pin net} $pins {
    if {[lindex $net 0] eq "same"} {
      [$inst findITerm $pin] connect [nearest_net [lindex $net 1] $target($name)]
    } elseif {[lindex $net 0] ne "clock"} {
      connect_pin $inst $pin $net
    }
  }
  foreach {pin net} $pins {
    if {[lindex $net 0] eq "clock"} {
      set root [tree_top [$block findNet [lindex $net 1]]]
      set leaves {}
      foreach candidate $flop_clock_nets {
        if {[same_tree $candidate [lindex $net 1]]} {
          lappend leaves [$candidate getName]
        }
      }
      set leaf [nearest_net $leaves $target($name)]
      [$inst findITerm CLK] connect $leaf
      set neighbour ""
      set best 1e30
      foreach iterm [$leaf getITerms] {
        set other [$iterm getInst]
        if {$other eq $inst || ![is_flop $other]} continue
        set distance [expr {abs([lindex [location $other] 0] - [lindex $target($name) 0]) + \
          abs([lindex [location $other] 1] - [lindex $target($name) 1])}]
        if {$distance < $best} {
          set best $distance
          set neighbour $other
        }
      }
      if {$neighbour eq ""} {
        error "eco: leaf [$leaf getName] of $name has no flop"
      }
      [$inst findITerm SCD] connect [[$neighbour findITerm SCD] getNet]
      [$inst findITerm SCE] connect [[$neighbour findITerm SCE] getNet]
      [$neighbour findITerm SCD] disconnect
      [$neighbour findITerm SCD] connect [[$inst findITerm Q] getNet]
      lappend chain_insert [list $register [string map {\\ {}} [$neighbour getName]]]
      puts "eco: $name on clock leaf [$leaf getName] ($root), in the chain before [$neighbour getName]"
    }
  }
}


proc connect_target {net_name endpoint} {
  set block [ord::get_db_block]
  if {[info exists ::equivalent($net_name)]} {
    return [nearest_net $::equivalent($net_name) [location [$block findInst $endpoint]]]
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "eco: no net $net_name for $endpoint"
  }
  return $net
}

# changed endpoints of start cells take the new cones
set touched {}
foreach entry $eco_reconnect {
  lassign $entry name pin net
  set iterm [[$block findInst $name] findITerm $pin]
  lappend touched [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [connect_target $net $name]
}

# every net that takes a new load stays within the fanout limit
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isOutputSignal] && [$net getSigType] in {SIGNAL CLOCK} && [loads_of $net] > $max_fanout} {
      error "eco: [$net getName] drives [loads_of $net] loads, over the limit of $max_fanout"
    }
  }
}

# cells of the changed cones that now drive nothing
set removed_nets {}
foreach name $eco_remove {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name to remove"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend touched [$net getName]
      if {[$iterm isOutputSignal] && [$net getITermCount] > 1} {
        error "eco: $name still drives [$net getName]"
      }
    }
  }
  odb::dbInst_destroy $inst
}
set touched [lsort -unique $touched]
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getITermCount] == 0 && [$net getBTermCount] == 0} {
    lappend removed_nets $name
    odb::dbNet_destroy $net
  }
}
global_connect

# placement: new cells go to the free sites nearest their targets, with every start cell fixed;
# fillers give way only where a new cell stands
set fillers {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] >= 0} {
    lassign $target([$inst getName]) x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists start_place($name)] && $start_place($name) ne [list [$inst getLocation] [$inst getOrient]]} {
    puts "eco: $name moved"
    incr moved
  }
}
if {$moved} {
  error "eco: $moved start cells moved"
}

# the release's placement regions hold only their members, and none of those is new; the routed
# database keeps no regions, so their boxes come from the release's placed DEF
set regions {}
set input [open $::env(ECO_REGIONS) r]
set inside 0
while {[gets $input line] >= 0} {
  if {[string match "REGIONS *" $line]} {
    set inside 1
  } elseif {[string match "END REGIONS*" $line]} {
    break
  } elseif {$inside && [regexp {^\s*- (\S+) \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $line -> region x0 y0 x1 y1]} {
    lappend regions [list $region $x0 $y0 $x1 $y1]
  }
}
close $input
if {[llength $regions] == 0} {
  error "eco: no placement regions in $::env(ECO_REGIONS)"
}
foreach inst $new_insts {
  set box [$inst getBBox]
  foreach region $regions {
    lassign $region region x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      error "eco: [$inst getName] stands in region $region"
    }
  }
}
puts "eco: new cells outside the [llength $regions] placement regions of the release"

set boxes {}
foreach inst $new_insts {
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set given_way 0
foreach entry $fillers {
  lassign $entry name master origin orient
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation {*}$origin
  set box [$inst getBBox]
  set overlap 0
  foreach other $boxes {
    lassign $other x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      set overlap 1
      break
    }
  }
  if {$overlap} {
    odb::dbInst_destroy $inst
    incr given_way
  } else {
    $inst setPlacementStatus PLACED
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose
puts "eco: [llength $new_insts] cells placed, $given_way fillers gave way"

# report of the new cells and where they stand
set channel [open $reports/eco_cells.rpt w]
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  puts $channel [format "%-60s %-18s %10.3f %10.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
close $channel

# incremental route of every net whose pins changed
set reroute {}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend reroute $net
    }
  }
}
foreach name $touched {
  if {$name ni $removed_nets} {
    lappend reroute [$block findNet $name]
  }
}
set reroute [lsort -unique $reroute]

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental
foreach net $reroute {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "eco: [llength $reroute] nets to route"
detailed_route \
  -bottom_routing_layer Metal1 \
  -top_routing_layer Metal5 \
  -output_drc $reports/eco_route.drc.rpt \
  -verbose 1
check_antennas -report_file $reports/eco_antenna.rpt
global_connect

# timing of the changed layout
extract_routed $results/final.spef
report_stage eco
set channel [open $reports/eco_timing_final.rpt w]
foreach mode {func shift} {
  foreach corner $corners {
    puts $channel [format "%-6s %-5s setup %7.3f hold %7.3f" $mode $corner \
      [worst_slack -max -scene ${mode}_$corner] [worst_slack -min -scene ${mode}_$corner]]
  }
}
close $channel

# scan chains with the new flops
set input [open $::env(ECO_CHAINS) r]
set output [open $results/scan_chains.txt w]
array set before {}
foreach pair $chain_insert {
  set before([lindex $pair 1]) [lindex $pair 0]
}
set lines {}
set header -1
while {[gets $input line] >= 0} {
  if {[string match "chain *" $line]} {
    set header [llength $lines]
  } else {
    set flop [string trim $line]
    if {[info exists before($flop)]} {
      lappend lines "  $before($flop)"
      set text [lindex $lines $header]
      regexp {(\d+)$} $text length
      lset lines $header [regsub {\d+$} $text [expr {$length + 1}]]
      unset before($flop)
    }
  }
  lappend lines $line
}
close $input
if {[array size before]} {
  error "eco: chain places not found for [array names before]"
}
puts $output [join $lines \n]
close $output

save_stage final 1
write_netlist $results/final.v
