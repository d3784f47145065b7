create_clock -name clk_core -period 9.0 [get_ports clk_core]
create_clock -name p0_rx_clk -period 16.0 [get_ports p0_rx_clk]
create_clock -name p1_rx_clk -period 16.0 [get_ports p1_rx_clk]
create_clock -name tx_ref_clk -period 16.0 [get_ports tx_ref_clk]
create_clock -name spi_sclk -period 50.0 [get_ports spi_sclk]

# function mode: scan shift and the reset bypass are off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] gaspeite_esc.common.sdc]

# port 0 receive
set_input_delay -clock p0_rx_clk -max 5.2 [get_ports {p0_rx_data[*] p0_rx_valid}]
set_input_delay -clock p0_rx_clk -min 2.0 [get_ports {p0_rx_data[*] p0_rx_valid}]

# port 1 receive
set_input_delay -clock p1_rx_clk -max 5.2 [get_ports {p1_rx_data[*] p1_rx_valid}]
set_input_delay -clock p1_rx_clk -min 2.0 [get_ports {p1_rx_data[*] p1_rx_valid}]

# port 0 transmit
set_output_delay -clock p0_tx_clk -max 5.2 [get_ports {p0_tx_data[*] p0_tx_valid}]
set_output_delay -clock p0_tx_clk -min 0.0 [get_ports {p0_tx_data[*] p0_tx_valid}]

# port 1 transmit
set_output_delay -clock p1_tx_clk -max 5.2 [get_ports {p1_tx_data[*] p1_tx_valid}]
set_output_delay -clock p1_tx_clk -min 0.0 [get_ports {p1_tx_data[*] p1_tx_valid}]

# spi, 40% of the period each way
# spi_cs_n is timed like the data: it clears the spi_sclk flops asynchronously, so its
# edges are recovery and removal checks against spi_sclk, the core only sees a flag that a
# spi_sclk flop holds, and its path to spi_miso for the first status bit has the 10 ns left
# between the two budgets
set_input_delay -clock spi_sclk -max 20.0 [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_sclk -min 0.0 [get_ports {spi_cs_n spi_mosi}]
set_output_delay -clock spi_sclk -max 20.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# chain heads
set chain_heads [get_pins -quiet */SCD]
if {[llength $chain_heads]} {
    # scan data pins take no part in the function mode, and stitching puts a chain head of any clock behind each
    # scan-in pin, so these paths are bounded like crossings and have no hold check
    set_max_delay $core_bound -ignore_clock_latency -from $scan_in -to $chain_heads
    set_false_path -hold -from $scan_in -to $chain_heads
}
