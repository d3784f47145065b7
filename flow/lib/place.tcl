source $::env(FLOW_LIB)/load.tcl

load_stage spares
estimate_parasitics -placement

repair_design
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_stage place
save_stage place 1
write_netlist $results/place.v
