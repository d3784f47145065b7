source $::env(FLOW_LIB)/load.tcl

load_stage route $corners 1

if {[file exists $::env(BLOCK_DIR)/eco.tcl]} {
  source $::env(BLOCK_DIR)/eco.tcl
}

check_placement -verbose
foreach net [concat $power_nets $ground_nets] {
  check_power_grid -net $net -error_file $reports/final.grid_$net.rpt
}

# the timer sees the extracted wires only once they are read back
extract_parasitics -ext_model_file $rcx_rules
write_spef $results/final.spef
read_spef $results/final.spef
report_stage final

save_stage final 1
write_netlist $results/final.v
