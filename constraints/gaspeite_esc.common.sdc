# forwarded transmit clocks
create_generated_clock -name p0_tx_clk -source [get_ports tx_ref_clk] -master_clock tx_ref_clk -divide_by 1 [get_ports p0_tx_clk]
create_generated_clock -name p1_tx_clk -source [get_ports tx_ref_clk] -master_clock tx_ref_clk -divide_by 1 [get_ports p1_tx_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# scan pins
set scan_in [get_ports {p0_rx_data[0] p0_rx_data[1] p0_rx_data[2] p0_rx_data[3] p0_rx_data[4] p0_rx_data[5] p0_rx_data[6] p0_rx_data[7]
                        p1_rx_data[0] p1_rx_data[1] p1_rx_data[2] p1_rx_data[3] p1_rx_data[4] p1_rx_data[5] p1_rx_data[6] p1_rx_data[7]}]
set scan_out [get_ports {p0_tx_data[0] p0_tx_data[1] p0_tx_data[2] p0_tx_data[3] p0_tx_data[4] p0_tx_data[5] p0_tx_data[6] p0_tx_data[7]
                         p1_tx_data[0] p1_tx_data[1] p1_tx_data[2] p1_tx_data[3] p1_tx_data[4] p1_tx_data[5] p1_tx_data[6] p1_tx_data[7]}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# bound of the crossings, the asynchronous inputs, the sync output and the scan-in pins in the function mode:
# one function-mode period of clk_core, 9 ns in release 4.0 (10 ns in releases 1.x to 3.0), in both modes
set core_bound 9.0

# reset
# rst_n is asynchronous to every clock and only leaves reset through the reset synchronizers, or through their
# bypass in test mode, so it is bounded like a crossing and has no hold or removal check
set_max_delay $core_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# sync pulse
# sync_out is a pulse of SYNC_LENGTH core cycles that the drives take asynchronously and has no board budget,
# so it is bounded to one core period from the clk_core pin
set_max_delay $core_bound -to [get_ports sync_out]

# clock crossings
# every crossing ends in a two-flop synchronizer or is a word held stable behind one (Gray pointers, toggles,
# buffer words, hold flops into reset synchronizers), so it is bounded to one period of clk_core, the faster clock
# of each pair, and has no hold check; the bounds name registers rather than clocks, so that paths from the pins
# keep their port budgets
set_max_delay $core_bound -ignore_clock_latency -from [all_registers -clock clk_core] -to [all_registers -clock p0_rx_clk]
set_false_path -hold -from [all_registers -clock clk_core] -to [all_registers -clock p0_rx_clk]
set_max_delay $core_bound -ignore_clock_latency -from [all_registers -clock p0_rx_clk] -to [all_registers -clock clk_core]
set_false_path -hold -from [all_registers -clock p0_rx_clk] -to [all_registers -clock clk_core]

# port 1 receive buffer and reset synchronizer, bounded as port 0
set_max_delay $core_bound -ignore_clock_latency -from [all_registers -clock clk_core] -to [all_registers -clock p1_rx_clk]
set_false_path -hold -from [all_registers -clock clk_core] -to [all_registers -clock p1_rx_clk]
set_max_delay $core_bound -ignore_clock_latency -from [all_registers -clock p1_rx_clk] -to [all_registers -clock clk_core]
set_false_path -hold -from [all_registers -clock p1_rx_clk] -to [all_registers -clock clk_core]

# transmit buffers, start and dry toggles and run flag synchronizers, bounded as port 0 receive
set_max_delay $core_bound -ignore_clock_latency -from [all_registers -clock clk_core] -to [all_registers -clock tx_ref_clk]
set_false_path -hold -from [all_registers -clock clk_core] -to [all_registers -clock tx_ref_clk]
set_max_delay $core_bound -ignore_clock_latency -from [all_registers -clock tx_ref_clk] -to [all_registers -clock clk_core]
set_false_path -hold -from [all_registers -clock tx_ref_clk] -to [all_registers -clock clk_core]

# spi request and answer toggles with their held words and the memory ready flag, bounded as port 0 receive
set_max_delay $core_bound -ignore_clock_latency -from [all_registers -clock clk_core] -to [all_registers -clock spi_sclk]
set_false_path -hold -from [all_registers -clock clk_core] -to [all_registers -clock spi_sclk]
set_max_delay $core_bound -ignore_clock_latency -from [all_registers -clock spi_sclk] -to [all_registers -clock clk_core]
set_false_path -hold -from [all_registers -clock spi_sclk] -to [all_registers -clock clk_core]

# the acceptance flag drives MISO only between the fall of spi_cs_n and the first rising spi_sclk edge, and it
# rises once after each release of rst_n, within three core cycles, while the host leaves 40 ns after the
# release before its first edge, so it has no timed path to the pin
set_false_path -from [all_registers -clock clk_core] -to [get_ports spi_miso]
