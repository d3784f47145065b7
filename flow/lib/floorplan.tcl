source $::env(FLOW_LIB)/load.tcl
source $::env(FLOW_LIB)/scan.tcl

read_views slow
read_verilog $results/synth.v
link_design $design
read_constraints

# scan flops go in before the grid, which the swap would not survive
scan_replace_flops

source $::env(FLOORPLAN_TCL)
source $::env(PDN_TCL)

report_design_area
save_stage floorplan
