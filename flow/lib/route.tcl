source $::env(FLOW_LIB)/load.tcl

load_stage groute $corners 1

# fillers before the route, so that it sees them; decaps stay out because they break Metal1 rules
filler_placement $fill_cells
global_connect
check_placement -verbose

detailed_route \
  -bottom_routing_layer Metal1 \
  -top_routing_layer Metal5 \
  -output_drc $reports/route.drc.rpt \
  -verbose 1
check_antennas -report_file $reports/route.antenna.rpt

save_stage route
