# spare cell kinds
set spare_masters {
  inv sg13g2_inv_1
  nand2 sg13g2_nand2_1
  nor2 sg13g2_nor2_1
  and2 sg13g2_and2_1
  aoi21 sg13g2_a21oi_1
  oai21 sg13g2_o21ai_1
  mux2 sg13g2_mux2_1
  xnor2 sg13g2_xnor2_1
  buf4 sg13g2_buf_4
  flop sg13g2_sdfrbpq_1
  tielo sg13g2_tielo
  tiehi sg13g2_tiehi
}

# one cluster, in the order it is laid out; the flop takes a row of its own
set spare_mix {flop mux2 xnor2 buf4 inv nand2 nor2 and2 aoi21 oai21}

# Inputs go to tie cells, never to the rails. The flop's reset and the inputs of the NAND2, AND2 and
# OAI21 are tied high, the rest low, so that the flop stays out of reset and three tie cells of at
# most eight loads each serve a cluster.
set spare_high_inputs {nand2 {A B} and2 {A B} oai21 {A1 A2 B1} flop {RESET_B}}
set spare_tie_loads 8

# cluster rows no wider than a flop and two sites
set spare_row_width 17.76

# Cluster lattice: a triangular grid of 170 um over the core, whose farthest point lies 98 um from
# a node, a row of clusters every 190 um along each pad strip, and a second, offset grid over the units
# where a fix is likeliest. Any row point still farther than 100 um from a cluster centre then gets a
# cluster of its own.
set spare_pitch 170.0
set spare_strip_pitch 190.0
set spare_strip_inset 10.0
set spare_fill_radius 100.0
set spare_sample_step 20.0
set spare_dense_units {u_core.u_parser u_core.u_regs u_core.u_rewrite u_core.u_windows}
