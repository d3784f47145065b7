source $::env(FLOW_LIB)/load.tcl

load_stage place $corners
estimate_parasitics -placement

source $::env(BLOCK_DIR)/clock.tcl

set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
report_clock_skew > $reports/cts.skew.rpt

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts
save_stage cts
