include = "signoff/gaspeite_esc.limits.toml"
design = "design.json"

# -D results=FOLDER judges another build of the chip
[vars]
results = "build/flow"

[files]
synth = "$results/synth.v"
def = "$results/final.def"
gds = "$results/gaspeite_esc.gds"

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
ports = []
stage = "layout"
reason = "scan flops and chains are stitched after placement; with scan_en and test_mode held at 0 the scan-out multiplexers pass their function inputs, so every output is compared"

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
reason = "the SPI transaction flag into clk_core, where it arms the next transaction; only spi_cs_n clears it, it stays low for the whole gap between transactions, and its synchronizer reads it as high while rst_n is low"

[[crossing]]
scheme = "other"
from = ["u_core.u_spi.armed"]
reason = "acceptance flag taken at the first spi_sclk edge of a transaction, and driven on MISO before it, without a synchronizer: after each release of rst_n it rises once, within three core cycles of the transaction flag being seen low, while spi_sclk is stopped, so it rises only while spi_cs_n is high and spi_sclk stopped when the host keeps spi_cs_n high for 40 ns after the release, and otherwise before the first edge of a transaction whose spi_cs_n fell before the release, which the host starts 40 ns or more after it; it falls only with rst_n, which also clears the transaction"

# scan-in pins
[[crossing]]
scheme = "other"
from = ["p0_rx_data", "p1_rx_data"]
to = ["u_core.u_rx0.beat_data", "u_core.u_rx1.beat_data"]
reason = "receive data, synchronous to its forwarded clock and captured by the receive flops at the pads; the pins count as asynchronous only because the SDC bounds their scan data paths to the chain heads, which carry nothing in the function mode"

# resets
[[crossing]]
scheme = "reset"
from = ["u_core.p0_rx_run", "u_core.p1_rx_run"]
reason = "receive hold flops of CONTROL into the reset synchronizers of the receive clocks, which assert at once and release after two edges of their own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.p0_tx_run", "u_core.p1_tx_run"]
reason = "transmit hold flops of CONTROL into tx_ref_clk, where the synchronized level clears and releases the transmit buffer's read side at tx_ref_clk edges"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.*"]
modes = ["func"]
reason = "the spi_sclk registers of the SPI port and the transaction flag's synchronizer are reset by rst_n directly, as the specification's Clocks and resets section states, since spi_sclk is stopped between transactions; a transaction that has a rising spi_sclk edge before the release is refused to its end and writes nothing after it, and the host starts no transaction within 40 ns of the release, so a flop that leaves reset one edge late changes no result"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "chip reset, released in each domain through a two-flop reset synchronizer; in test mode it bypasses them, and the shift mode is not searched"

[decks]
extra_rules = false

# one-line faults of the SYNC_READ logic of release 1.1, each of which a bench run must catch
[[fault]]
patch = "tests/faults/read_hits_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/sync_read_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/read_flag_sticky.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/read_trigger_ungated.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/control_bit5_not_written.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/control_bit5_not_read.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/sync_read_not_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/status_shows_bit5.patch"
fails = "bench"

# the sync rule of release 5.1, a trigger taken only while the count is 0
[[fault]]
patch = "tests/faults/last_cycle_restarts.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/restart_rule_back.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/trigger_always_blocked.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/trigger_constant_one.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/trigger_select_inverted.patch"
fails = "bench"
