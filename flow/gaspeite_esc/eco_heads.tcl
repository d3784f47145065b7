# chain heads' scan-in paths trimmed on the routed and extracted layout
extract_routed $results/eco.spef

set block [ord::get_db_block]
array set placed {}
foreach inst [$block getInsts] {
  set placed([$inst getName]) [$inst getLocation]
}

remove_fillers
global_route -start_incremental

# cells of the worst path to a pin, with their delays, and the path's slack
proc path_cells {pin delay scene} {
  set file $::reports/eco.path.rpt
  report_checks -to [get_pins $pin] -path_delay $delay -scene $scene -digits 4 > $file
  set input [open $file r]
  set cells {}
  set slack ""
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[v^]\s+(\S+)/(\S+)\s+\((\S+)\)} $line -> cell_delay inst pin_name master]} {
      dict set cells $inst $cell_delay
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
      break
    }
  }
  close $input
  if {$slack eq ""} {
    error "eco: no $delay path to $pin in $scene"
  }
  list $slack $cells
}

# Each chain head carries the shift mode's hold padding on the function mode's 9 ns scan-in bound, and the
# repair's coarse delay cells can leave a head with more hold than it needs and too little setup (run c3:
# -0.023 ns of setup at sign-off on a head with +0.14 ns of shift hold). Hold cells on a head's scan-in path
# are taken out, or swapped for a shorter delay cell, while the fast-corner delay that this gives up fits in
# the head's spare hold, until its setup reaches the goal. The hold goal is the shift mode's +0.058 ns
# target, plus the 0.006 ns by which this extraction read chain-head hold above sign-off in run c3, and
# 0.006 ns to spare.
set head_setup_goal 0.03
set head_hold_goal 0.07

# delay cells by length, with the kit's delay at 0.1 ns slew into 1 fF, fast and slow corner
set delay_cells {
  sg13g2_dlygate4sd1_1 {0.103 0.222}
  sg13g2_dlygate4sd2_1 {0.144 0.301}
  sg13g2_dlygate4sd3_1 {0.273 0.584}
}

scan_head_hold_uncertainty 0
bank_hold_uncertainty 0
set trimmed 0
foreach head [chain_heads] {
  lassign [path_cells $head/SCD max func_[lindex $corners 0]] setup late
  lassign [path_cells $head/SCD min shift_[lindex $corners end]] hold early
  set need [expr {$head_setup_goal - $setup}]
  set room [expr {$hold - $head_hold_goal}]
  while {$need > 0} {

    # the change that gives back the most setup within the spare hold
    set best ""
    dict for {inst fast} $early {
      if {![string match hold* $inst] || ![dict exists $late $inst]} continue
      set slow [dict get $late $inst]
      set master [[[$block findInst $inst] getMaster] getName]
      set changes [list [list "" $fast $slow]]
      if {[dict exists $delay_cells $master]} {
        lassign [dict get $delay_cells $master] own_fast own_slow
        dict for {shorter length} $delay_cells {
          lassign $length short_fast short_slow
          if {$short_fast < $own_fast} {
            lappend changes [list $shorter [expr {$fast * (1 - $short_fast / $own_fast)}] [expr {$slow * (1 - $short_slow / $own_slow)}]]
          }
        }
      }
      foreach change $changes {
        lassign $change target gain_fast gain_slow
        if {$gain_fast <= $room && ($best eq "" || $gain_slow > [lindex $best 3])} {
          set best [list $inst $target $gain_fast $gain_slow]
        }
      }
    }
    if {$best eq ""} {
      puts [format "eco: %s keeps setup %.3f and hold %.3f, no change fits" $head [expr {$head_setup_goal - $need}] \
        [expr {$head_hold_goal + $room}]]
      break
    }
    lassign $best name target gain_fast gain_slow

    set cell [$block findInst $name]
    set input [[$cell findITerm A] getNet]
    set output [[$cell findITerm X] getNet]
    if {$target eq ""} {
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $cell} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $output
      dict unset early $name
    } else {
      $cell swapMaster [[ord::get_db] findMaster $target]
      if {[$output getWire] ne "NULL"} {
        odb::dbWire_destroy [$output getWire]
      }
      dict set early $name [expr {[dict get $early $name] - $gain_fast}]
      dict set late $name [expr {[dict get $late $name] - $gain_slow}]
    }
    if {[$input getWire] ne "NULL"} {
      odb::dbWire_destroy [$input getWire]
    }
    set need [expr {$need - $gain_slow}]
    set room [expr {$room - $gain_fast}]
    incr trimmed
    puts [format "eco: %s %s on the scan-in path of %s, setup %.3f and hold %.3f before, about %.3f and %.3f after" \
      $name [expr {$target eq "" ? "taken out" : "made $target"}] $head $setup $hold \
      [expr {$head_setup_goal - $need}] [expr {$head_hold_goal + $room}]]
  }
}
puts "eco: $trimmed hold cells taken out or shortened on scan-in paths"

# A head whose window is too narrow for any hold cell (setup and hold within 0.03 ns of each other, run
# t61) takes its clock from the input of its leaf buffer. The scan-in bound ignores clock latency, so the
# earlier clock gives the head hold without costing its setup. The move stands only if no other path of
# any mode and corner ends up below the worst slack that it had before, or below 0.
proc worst_slacks {} {
  set slacks {}
  foreach mode {func shift} {
    foreach corner $::scene_corners {
      lappend slacks [worst_slack -max -scene ${mode}_$corner] [worst_slack -min -scene ${mode}_$corner]
    }
  }
  return $slacks
}

set reclocked {}
foreach head [chain_heads] {
  lassign [path_cells $head/SCD min shift_[lindex $corners end]] hold early
  if {$hold >= 0} continue
  set clock_pin [[$block findInst $head] findITerm CLK]
  set leaf_net [$clock_pin getNet]
  set leaf ""
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf [$iterm getInst]
    }
  }
  if {$leaf eq "" || ![string match clkbuf* [$leaf getName]]} {
    puts [format "eco: %s keeps hold %.3f, its clock comes from no tree buffer" $head $hold]
    continue
  }
  set parent_net [[$leaf findITerm A] getNet]

  set before [worst_slacks]
  $clock_pin disconnect
  $clock_pin connect $parent_net
  lassign [path_cells $head/SCD min shift_[lindex $corners end]] moved_hold moved_cells
  set after [worst_slacks]
  set worse 0
  foreach old $before new $after {
    if {$new < $old && $new < 0} {
      set worse 1
    }
  }
  if {$moved_hold <= $hold || $worse} {
    $clock_pin disconnect
    $clock_pin connect $leaf_net
    puts [format "eco: %s keeps its clock, hold %.3f would be %.3f and the worst slacks %s" $head $hold $moved_hold \
      [lmap slack $after {format %.3f $slack}]]
    continue
  }
  lappend reclocked $leaf_net $parent_net
  puts [format "eco: %s clocked from the input of %s, hold %.3f before and %.3f after" $head [$leaf getName] \
    $hold $moved_hold]
}
foreach net [lsort -unique $reclocked] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength [lsort -unique $reclocked]] clock nets of moved head clocks to route again"
set_scene func_[lindex $corners 0]
detailed_placement

# nets of changed and moved cells lose their wires and are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists placed($name)] && $placed($name) eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend touched $net
    }
  }
}
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength [lsort -unique $touched]] nets of moved cells to route again"

global_route -end_incremental
filler_placement $fill_cells
global_connect
detailed_route \
  -bottom_routing_layer Metal1 \
  -top_routing_layer Metal5 \
  -output_drc $reports/eco_heads.drc.rpt \
  -verbose 1
check_antennas -report_file $reports/eco_heads.antenna.rpt
