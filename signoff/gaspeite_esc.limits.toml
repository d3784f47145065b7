# gaspeite_esc: limits from the specification (full chip, IHP SG13G2)

kind = "block"
kit = "ihp-sg13g2"

# planned size about 32,000 cells; ceiling at twice that
# trial synthesis at six windows gave about 50,000, which the ceiling still holds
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

# functional clocks; release 4.0 is the 111 MHz grade (9 ns) of the 3.0 chip, against 100 MHz in releases 1.x to 3.0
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

# release 3.0: square die of at most 2,738 um (7.50 mm2), against 3,077 um (9.47 mm2) in releases 1.x and 2.0
[[goal]]
figure = "die_area_um2"
max = 7500000

# power on the sustained workload in the function mode, at the typical corner
[power]
mode = "func"
corner = "typ_1p20V_25C"

# release 2.0: chip power 4.5 mW below release 1.1's 103.57 mW, at the same function, pads and outline;
# release 4.0 keeps it at the faster core clock, in the same package
[[goal]]
figure = "power_mw"
max = 99.0

# release 2.0: clock trees about a quarter below the 14.94 mW of release 1.0
[[goal]]
figure = "clock_power_mw"
max = 11.0
