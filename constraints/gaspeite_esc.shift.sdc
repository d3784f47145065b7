create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name p0_rx_clk -period 40.0 [get_ports p0_rx_clk]
create_clock -name p1_rx_clk -period 40.0 [get_ports p1_rx_clk]
create_clock -name tx_ref_clk -period 40.0 [get_ports tx_ref_clk]
create_clock -name spi_sclk -period 40.0 [get_ports spi_sclk]

# scan shift: every flop takes its scan input, the scan-out multiplexers drive the chain ends
# and rst_n bypasses the reset synchronizers
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] gaspeite_esc.common.sdc]

# tester budget, 25% of the shift period each way
set tester_max 10.0

# receive pins
set_input_delay -clock p0_rx_clk -max $tester_max [get_ports {p0_rx_data[*] p0_rx_valid}]
set_input_delay -clock p0_rx_clk -min 0.0 [get_ports {p0_rx_data[*] p0_rx_valid}]
set_input_delay -clock p1_rx_clk -max $tester_max [get_ports {p1_rx_data[*] p1_rx_valid}]
set_input_delay -clock p1_rx_clk -min 0.0 [get_ports {p1_rx_data[*] p1_rx_valid}]

# transmit pins outside the chains
set p0_transmit [get_ports {p0_tx_data[8] p0_tx_data[9] p0_tx_data[10] p0_tx_data[11] p0_tx_data[12] p0_tx_data[13] p0_tx_data[14] p0_tx_data[15] p0_tx_valid}]
set p1_transmit [get_ports {p1_tx_data[8] p1_tx_data[9] p1_tx_data[10] p1_tx_data[11] p1_tx_data[12] p1_tx_data[13] p1_tx_data[14] p1_tx_data[15] p1_tx_valid}]
set_output_delay -clock p0_tx_clk -max $tester_max $p0_transmit
set_output_delay -clock p0_tx_clk -min 0.0 $p0_transmit
set_output_delay -clock p1_tx_clk -max $tester_max $p1_transmit
set_output_delay -clock p1_tx_clk -min 0.0 $p1_transmit

# spi pins
set_input_delay -clock spi_sclk -max $tester_max [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_sclk -min 0.0 [get_ports {spi_cs_n spi_mosi}]
set_output_delay -clock spi_sclk -max $tester_max [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# scan chains
# stitching gives each chain the scan pins nearest its ends, so the clock behind a scan pin follows the placement.
# the tester drives every clock pin with the same 40 ns clock, so each scan pin is timed against all of them.
foreach clock {clk_core p0_rx_clk p1_rx_clk tx_ref_clk spi_sclk} {
    set_input_delay -clock $clock -max $tester_max -add_delay $scan_in
    set_input_delay -clock $clock -min 0.0 -add_delay $scan_in
    set_output_delay -clock $clock -max $tester_max -add_delay $scan_out
    set_output_delay -clock $clock -min 0.0 -add_delay $scan_out
}
