source $::env(FLOW_LIB)/load.tcl

load_stage place $corners
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# placement regions
# The regions keep non-members out of the port bands and pad strips, and so keep the tree's buffers out too:
# leaves landed behind the banks with 600 ps edges. They have placed their cells by now and are dropped.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

source $::env(BLOCK_DIR)/clock.tcl

set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
report_clock_skew > $reports/cts.skew.rpt
report_clock_latency > $reports/cts.latency.rpt

# hold margin at the banks
# The SRAM asks about 1 ns of hold at its data and mask pins, so its clock pins carry a larger hold
# uncertainty than the registers while the flow repairs hold.
bank_hold_uncertainty
scan_head_hold_uncertainty

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts
save_stage cts
