include = "signoff/gaspeite_esc.limits.toml"
name = "gaspeite_esc_eco"
design = "build/eco/src/design.json"

# the patched RTL resynthesized, and the layout of the metal-only change on the 5.0 database
[files]
synth = "build/eco/synth/synth.v"
def = "build/eco/flow/final.def"
gds = "build/eco/flow/gaspeite_esc.gds"

# the routed 5.0 layout as make rebuilds it; only Metal1 to Metal3 and Via1 to Via2 may change
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["Metal4", "Metal5", "TopMetal1", "TopMetal2", "Via3", "Via4", "TopVia1", "TopVia2"]
reason = "release 5.1 is a change of function in the lower metal and via layers of the 5.0 database, built from spare cells already placed"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the plan's nets: the two new ones, the trigger net, the nonzero flag and two tie nets
[[goal]]
figure = "nets_rerouted"
max = 6

[[mode]]
name = "func"
sdc = ["constraints/gaspeite_esc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gaspeite_esc.shift.sdc"]

# pad views beside the cells
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# the kit characterizes the SRAM fast at -55 C, not -40 C, so its views are named by role
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# forwarding delay of frames received after five or more idle beats, in every bench run
[[goal]]
figure = "bench_max_fwd_delay_var_ns"
max = 32

[[timing.macro_pin]]
name = ["u_pad_p0_tx_*/pad", "u_pad_p1_tx_*/pad", "u_pad_sync_out/pad", "u_pad_spi_miso/pad"]
reason = "the output pads drive the 10 pF board load, above their Liberty limit of 2.6 pF but inside their delay tables, which reach 30 pF"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["p0_tx_data[0]", "p0_tx_data[1]", "p0_tx_data[2]", "p0_tx_data[3]", "p0_tx_data[4]", "p0_tx_data[5]", "p0_tx_data[6]", "p0_tx_data[7]",
         "p1_tx_data[0]", "p1_tx_data[1]", "p1_tx_data[2]", "p1_tx_data[3]", "p1_tx_data[4]", "p1_tx_data[5]", "p1_tx_data[6]", "p1_tx_data[7]"]
stage = "layout"
reason = "scan flops and chains are stitched after placement, which rewires the scan-out multiplexers in front of these outputs"

# the layout is built on the kit's own views: their I/O LEF has the corner site of the pad ring, and their technology
# LEF has the top-metal via rules of the power grid
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

# buffers between clk_core and the port clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_*.u_buffer.write_gray", "u_core.u_*.u_buffer.read_gray"]
reason = "Gray-coded buffer pointers, one bit changing at a time, each bit into its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_*.u_buffer.write_up", "u_core.u_*.u_buffer.read_up"]
reason = "running flag of each buffer side, which rises once after its reset and tells the other side to start"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_*.u_buffer.memory"]
reason = "buffer words, read only once the synchronized write pointer shows them written, and not written again before the synchronized read pointer frees them"

# transmit events
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_tx*.start_toggle", "u_core.u_tx*.dry_toggle"]
reason = "frame start toggle into tx_ref_clk and dry end toggle into clk_core, each changing at most once in several cycles of the receiving clock"

# spi bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.request_toggle", "u_core.u_spi.ack_toggle"]
reason = "request and answer toggles of the SPI bridge, each held until the other side has answered"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.hold_address", "u_core.u_spi.hold_data", "u_core.u_spi.hold_write", "u_core.u_spi.hold_reg", "u_core.u_spi.read_hold"]
reason = "request and answer words, loaded with their toggle and taken only after the toggle has passed its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.pipe_up"]
reason = "PIPE out of reset, a level for the SPI status byte that changes only when CONTROL is written"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.in_transaction"]
reason = "the SPI transaction flag into clk_core, where it arms the next transaction; only spi_cs_n clears it, and it stays low for the whole gap between transactions"

[[crossing]]
scheme = "other"
from = ["u_core.u_spi.armed"]
reason = "acceptance flag taken at the first spi_sclk edge of a transaction without a synchronizer: it rises only while spi_cs_n is high and spi_sclk stopped, and falls only with rst_n, which also clears the transaction"

# scan-in pins
[[crossing]]
scheme = "other"
from = ["p0_rx_data", "p1_rx_data"]
to = ["u_core.u_rx0.beat_data", "u_core.u_rx1.beat_data"]
reason = "receive data, synchronous to its forwarded clock and captured by the receive flops at the pads; the pins count as asynchronous only because the SDC bounds their scan data paths to the chain heads, which carry nothing in the function mode"

# resets
[[crossing]]
scheme = "reset"
from = ["u_core.p0_rx_run", "u_core.p1_rx_run", "u_core.p0_tx_run", "u_core.p1_tx_run"]
reason = "domain hold flops of CONTROL into the reset synchronizers of the port clocks, which assert at once and release after two edges of their own clock"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.*"]
modes = ["func"]
reason = "the SPI registers are reset by rst_n alone, as the specification's Clocks and resets section states; a transaction that runs across the release is refused and writes nothing, so a flop that leaves reset one edge late changes no result"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "chip reset, released in each domain through a two-flop reset synchronizer; in test mode it bypasses them, and the shift mode is not searched"

[decks]
extra_rules = true

# faults of the sync pulse rule, planted in the patched copies
[[fault]]
patch = "tests/faults/eco/restart_rule_back.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco/trigger_select_inverted.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco/trigger_always_blocked.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco/trigger_constant_one.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco/last_cycle_restarts.patch"
fails = "bench"

# the SYNC_READ faults of release 1.1, on the same copies
[[fault]]
patch = "tests/faults/eco/read_hits_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco/sync_read_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco/read_flag_sticky.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco/read_trigger_ungated.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco/control_bit5_not_written.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco/control_bit5_not_read.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco/sync_read_not_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco/status_shows_bit5.patch"
fails = "bench"
