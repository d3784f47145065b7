source $::env(FLOW_LIB)/load.tcl

load_stage cts $corners 1

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $reports/groute.congestion.rpt

repair_antennas $antenna_cell -ratio_margin 30

# hold margin at the banks, as at the clock tree
bank_hold_uncertainty
scan_head_hold_uncertainty

estimate_parasitics -global_routing
report_stage groute_before_repair
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_stage groute
save_stage groute
