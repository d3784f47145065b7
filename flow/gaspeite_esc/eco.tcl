# post-route slew, capacitance and hold repair on extracted wires
# The global-route estimate reads hold at the bank pins about 80 ps better than the extraction, so the
# last margin there is bought on the routed design.
extract_routed $results/eco.spef

bank_hold_uncertainty
scan_head_hold_uncertainty

set block [ord::get_db_block]
array set placed {}
foreach inst [$block getInsts] {
  set placed([$inst getName]) [$inst getLocation]
}

remove_fillers
global_route -start_incremental

# routed wires pushed a few reset and queue nets past the slew and load limits
repair_design -slew_margin 10 -cap_margin 10

# Both modes hold scan_en and test_mode constant, and the timer then gives their trees no slew, while
# sign-off judges it (3.0 ns on a scan_en branch, run cg_slack). Their trees are repaired with the
# case analysis lifted, and with a wider margin, since sign-off read 13% more slew than this session.
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports {scan_en test_mode}]
}
repair_design -slew_margin 25 -cap_margin 25
set_mode func
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_mode shift
set_case_analysis 1 [get_ports {scan_en test_mode}]
set_scene func_[lindex $corners 0]

# With the technology LEF's cut resistance this extraction reads the scan-in bounds up to 25 ps worse than
# sign-off, so the repair works to 0 ns and leaves the rest of the window to the chain heads' hold padding.
set eco_setup_margin 0.0
repair_timing -setup -setup_margin $eco_setup_margin

# Once the wires are extracted, the hold repair also pads ends that meet its margin by up to about
# 0.05 ns, which put some 2,100 cells on ends that already met 0.1 ns (run full12). The margin is
# therefore given as clock uncertainty, the banks and chain heads keep their own, and the repair works
# to the uncertainty alone, with a margin just below zero so that it adds nothing above it.
foreach mode {func shift} {
  set_mode $mode
  set_clock_uncertainty -hold [expr {0.05 + $hold_margin}] [all_clocks]
}
set general_hold_margin $hold_margin
set hold_margin 0
bank_hold_uncertainty
scan_head_hold_uncertainty
repair_timing -hold -hold_margin -0.001 -setup_margin $eco_setup_margin
set hold_margin $general_hold_margin
foreach mode {func shift} {
  set_mode $mode
  set_clock_uncertainty -hold 0.05 [all_clocks]
}
bank_hold_uncertainty
scan_head_hold_uncertainty
set_scene func_[lindex $corners 0]

detailed_placement

# nets of new and moved cells lose their wires and are routed again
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
set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $touched] nets to route again"

global_route -end_incremental
filler_placement $fill_cells
global_connect
detailed_route \
  -bottom_routing_layer Metal1 \
  -top_routing_layer Metal5 \
  -output_drc $reports/eco.drc.rpt \
  -verbose 1
check_antennas -report_file $reports/eco.antenna.rpt
