source $::env(FLOW_LIB)/load.tcl
source $::env(FLOW_LIB)/scan.tcl

load_stage floorplan
estimate_parasitics -placement

global_placement -timing_driven -density $place_density -random_seed $place_seed

# read-data flops beside their bank pins, ahead of the stitch
foreach file [lsort [glob -nocomplain $::env(BLOCK_DIR)/read_*.tcl]] {
  source $file
}

scan_stitch $results/scan_chains.txt

estimate_parasitics -placement
report_stage gplace
save_stage gplace 1
write_netlist $results/gplace.v
