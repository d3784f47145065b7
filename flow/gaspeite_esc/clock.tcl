# one tree for each of the five clocks; the fanout limit of 8 binds at every level
clock_tree_synthesis \
  -buf_list $cts_buffers \
  -root_buf sg13g2_buf_16 \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -max_skew $cts_max_skew

# a bank clock behind its gate has one sink, the macro, which the builder leaves bare; a gate whose
# sink is the builder's own buffer already has its tree
foreach gate [get_cells -hierarchical -filter ref_name==sg13g2_slgcp_1 *] {
  set net [get_nets -of_objects [get_pins [get_full_name $gate]/GCLK]]
  set sinks [get_pins -of_objects $net -filter direction==input]
  if {[llength $sinks] != 1 || [string match sg13g2_buf_* [get_property [get_cells -of_objects $sinks] ref_name]]} {
    continue
  }
  # bracketed instance names lose their escapes in a new cell's name, and the extraction then misses its nets
  set name [string map {[ _ ] _ \\ {}} [get_full_name $gate]]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_full_name $net] \
    -buffer_name ${name}_tree -net_name ${name}_tree
}
