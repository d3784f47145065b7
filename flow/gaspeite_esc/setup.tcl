set design gaspeite_esc

# kit views
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set chip_name [expr {[info exists ::env(CHIP)] ? $::env(CHIP) : "64k"}]
source [file join [file dirname [info script]] chip_$chip_name.tcl]
set sram $bank_master
if {[info exists ::env(BANK_MACRO)] && $::env(BANK_MACRO) ne $sram} {
  error "setup: the design file names $::env(BANK_MACRO), the $chip_name chip takes $sram"
}

set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lefs [list \
  $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $kit/sg13g2_io/lef/sg13g2_io.lef \
  $platform/lef/bondpad_70x70.lef \
  $kit/sg13g2_sram/lef/$sram.lef]

# The layout times the cells with the Liberty that sign-off reads, the flow platform's revision 0.1.3.
# The kit's 0.1.4 has other pin capacitances, and moved one path of release 2.0 by 0.12 ns.
set corners {slow fast}
set liberty(slow) [list \
  $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib]
set liberty(fast) [list \
  $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $kit/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib]
set liberty(typ) [list \
  $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib]

set wire_rc $platform/setRC.tcl
set rcx_rules $platform/IHP_rcx_patterns.rules
# extracted capacitance by corner, as sign-off scales it
set corner_cap_scale {slow 1.12 fast 0.88 typ 1}

# cells that no step may add
set dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1}

# supplies
set power_nets {VDD}
set ground_nets {VSS}
set pad_power_nets {IOVDD}
set pad_ground_nets {IOVSS}

# scan
set scan_cells {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_enable_port scan_en
set scan_in_ports {}
set scan_out_ports {}
foreach port {p0 p1} {
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend scan_in_ports ${port}_rx_data\[$bit\]
    lappend scan_out_ports ${port}_tx_data\[$bit\]
  }
}
set scan_chain_count 16
set scan_domains {clk_core p0_rx_clk p1_rx_clk tx_ref_clk spi_sclk}
set scan_band_um 60

# synchronizer first stages, which no chain may end on
set sync_first_stages {*.stage1$*}

# placement
set place_density 0.60
set place_seed 1

# routing
set signal_layers Metal2-Metal5
set clock_layers Metal3-Metal5
set layer_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# clock tree
# Cells are sized by their load, so the small buffers take the leaves and the large ones the trunk.
# With only buf_8 and buf_16, leaves of two or three flops each took 9 of the tree's 14 mW.
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size 8
# 120 um clusters hold 4.9 flops on average against 3.2 at 60 um; a wider span or skew limit
# raised the latency at the scan chain heads, whose hold padding then broke the scan-in bounds
set cts_cluster_diameter 120
# the clk_core pad sits at the south-west corner of a 2.3 mm core, and spans of 150 um stacked
# 16 levels and 3.2 ns of latency, so the buffers stand up to 1 mm apart
set cts_buffer_distance 1000
set cts_max_skew 0.15
set setup_margin 0.0
set hold_margin 0.1
set scan_head_hold_margin 0.08
set sram_hold_margin 0.1

# cells without function, left out of netlists
set physical_cells {bondpad_* sg13g2_Corner sg13g2_Filler* sg13g2_fill_* sg13g2_decap_*}

# fill
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set antenna_cell sg13g2_antennanp
