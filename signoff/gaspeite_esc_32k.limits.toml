# gaspeite_esc_32k: limits from the specification of the 32 KB derivative (full chip, IHP SG13G2)
# pin-compatible with gaspeite_esc in the same package: the same clocks, ports, power and layers,
# eight 512x64 banks in place of eight 1024x64, and a smaller die

kind = "block"
kit = "ihp-sg13g2"

# the 64 KB chip's ceiling; the smaller banks take a row address bit out of the crossbar
cells = 64000

# corners by name; the project's file adds the pad and SRAM views
[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# sealed and filled chip
[decks]
density = true

# crossings, asynchronous inputs and the sync output bounded within one core period
[timing]
max_delay_ns = 9

# functional clocks; the 111 MHz grade (9 ns) of the 64 KB chip
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 9

[[timing.clock]]
name = ["p0_rx_clk", "p1_rx_clk"]
modes = ["func"]
period_ns = 16

[[timing.clock]]
name = "tx_ref_clk"
modes = ["func"]
period_ns = 16

[[timing.clock]]
name = "spi_sclk"
modes = ["func"]
period_ns = 50

# scan shift at 25 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.3]

# receive: against the forwarded clock at its pad
[[timing.port]]
name = ["p0_rx_data*", "p0_rx_valid", "p1_rx_data*", "p1_rx_valid"]
modes = ["func"]
input_ns = [2.0, 5.2]
against = "pin"

# transmit: against the forwarded clock at its pad
[[timing.port]]
name = ["p0_tx_data*", "p0_tx_valid", "p1_tx_data*", "p1_tx_valid"]
modes = ["func"]
output_ns = [0.0, 5.2]
against = "pin"

# SPI: 40% of the SPI period each way
[[timing.port]]
name = ["spi_cs_n", "spi_mosi"]
modes = ["func"]
input_pct = [0, 40]

[[timing.port]]
name = "spi_miso"
modes = ["func"]
output_pct = [0, 40]

# tester budget in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 25]
output_pct = [0, 25]

# board
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

# sustained workload keeps line rate on both ports, four hits a word in one bank
[[goal]]
figure = "bench_line_rate_pct"
min = 100

# one 64-bit word every six core cycles
[[goal]]
figure = "bench_core_cycles_per_word"
max = 6.0

# square die of at most 2,626 um (6.90 mm2), against 2,738 um (7.50 mm2) for the 64 KB chip;
# a side of 24 pads of 80 um then keeps 66 um of its row for fillers
[[goal]]
figure = "die_area_um2"
max = 6900000

# power on the sustained workload in the function mode, at the typical corner
[power]
mode = "func"
corner = "typ_1p20V_25C"

# the 64 KB chip's power bound, in the same package and at the same core clock
[[goal]]
figure = "power_mw"
max = 99.0

# the 64 KB chip's clock power bound
[[goal]]
figure = "clock_power_mw"
max = 11.0
