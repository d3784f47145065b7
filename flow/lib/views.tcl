source $::env(FLOW_LIB)/load.tcl

# one corner a session, so that each timing view holds its own corner alone
set corner $::env(CORNER)
set views $::env(VIEWS)
load_stage final $corner 1

extract_routed $views/${design}_$corner.spef
write_timing_model -scene func_$corner -library_name ${design}_$corner $views/${design}_$corner.lib

# the model was timed on a copy scaled as sign-off scales this corner; the view keeps the nominal extraction
file delete $views/${design}_${corner}_$corner.spef

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_netlist $views/$design.v
  write_sdc $views/$design.sdc
}
