source $::env(FLOW_LIB)/load.tcl

# the spliced DEF as the ECO's database and netlist
read_views {slow}
read_def $results/final.def
write_db $results/final.odb
write_netlist $results/final.v
check_placement -verbose
