r23: release 6.1
================

Release 6.1 mends three faults of the 6.0 RTL, which both chips share, and
lays both chips out again: the SPI port sent each MISO bit one rising edge
later than SPI mode 0 samples it, it took up again a transaction that ran
across an ``rst_n`` pulse, and a transmit reset cleared the buffer's read side
at any phase of ``tx_ref_clk``, next to send flops that load from it. The
sign-off configurations also compare the scan-out pins ``p0_tx_data[7:0]`` and
``p1_tx_data[7:0]``, which 6.0 left out of the equivalence proof. The design
commit is 272b439.

The three faults
----------------

MISO launched status bit ``~bit_count`` at the edge at which the count was
still 0, and bit 7 of a read byte at the first edge of its slot, so a mode-0
host read the status byte as 0x53 and every read byte one bit late. Status
bit 7 now drives MISO from the fall of ``spi_cs_n`` until the first rising
edge, gated by the acceptance flag, every later bit is launched on the edge
before its sample, and bit 7 of a read byte goes out on the last edge of the
byte before it. The path from ``spi_cs_n`` to ``spi_miso`` is timed inside the
SPI budgets (10 ns), and the acceptance flag has a false path to the pin.

The synchronizer of the SPI transaction flag was reset to 0 by ``rst_n``,
which reads as no transaction, so the first ``clk_core`` edge after the
release armed the port in the middle of a transaction, and the bridge's
``clk_core`` flops left reset on the raw ``rst_n``. The synchronizer is now
preset (``esc_sync`` takes a reset value), and the ``clk_core`` side leaves
reset through the core's reset synchronizer. A first version synchronized the
``spi_cs_n`` pin itself, so that a transaction whose ``spi_cs_n`` fell in
reset with no edge before the release would be refused as well. Sign-off's
early runs refused its constraints: a bound from the pin, behind its 20 ns
input budget, needs 29 ns against the limit of 9 (run ``e61a``, ``sdc``), and
a false path leaves the synchronizer unbounded (run ``e61b``,
``constrained``). The port therefore samples the flag again, and such a
transaction is accepted once the port is armed, which it is 40 ns after the
release. The specification and the interface say so.

The transmit run flag cleared the read side through a reset synchronizer
that asserts at once. It now reaches the read side through a two-flop
synchronizer in ``tx_ref_clk``, so that side is cleared and released only at
``tx_ref_clk`` edges, and ``valid`` falls at the third or fourth edge after
the run flag. A frame cut this way counts once in ``DRY_Pn``.

=====================================  ==============================  ==============================
check                                  6.0 RTL (71ed4bc)               6.1 RTL
=====================================  ==============================  ==============================
locked testbench, MISO in mode 0       12 of 12 runs fail (``b60``)    12 of 12 pass, both chips
``make spi-reset``, 5 scenarios        5 of 5 fail, both chips         5 of 5 pass, both chips
``make tx-reset``, 50 phases           clear off an edge in 50 of 50   pass
``make rtl-equivalence``               (5.1 RTL with the ECO patch)    5.1 RTL with the ECO patch and
                                                                       the mends' RTL diff, equal
=====================================  ==============================  ==============================

``make spi-reset`` runs a pulse of ``rst_n`` inside a transaction (8 cases),
``rst_n`` low at the first edge (6 cases), ``spi_cs_n`` low through the
release with no edge before it (3 cases, taken whole) and accepted
transactions after a 40 ns wait (3 cases), and asserts at every change of the
acceptance flag that it rises only with ``spi_sclk`` stopped and
``spi_cs_n`` high, or, in the third scenario, before the transaction's first
edge. ``make tx-reset`` runs 50 transmit ports at phases of ``tx_ref_clk``
0.34 ns apart. On the 6.0 RTL it finds every one of 200 read-side clears off
a ``tx_ref_clk`` edge. Neither bench can show a split capture itself, since
the simulation has no delays: it checks the timing of the clear.

Equivalence of the scan-out pins
--------------------------------

Both configurations keep the hold ``scan_en = 0, test_mode = 0`` under
``[[inserted]]`` but list no port. With ``test_mode`` at 0 each scan-out
multiplexer passes its function input, so sign-off compares all 16 pins:
``equiv`` 6 of 6 and ``rtl`` 6 of 6 on the 64 KB global placement (run
``e61c``), with no output left out.

Layout
------

The first complete layout of the 6.1 RTL (run ``t61``) passed sign-off's
slack check on the 32 KB chip (setup +0.002, hold +0.046 ns) but not on the
64 KB chip: the chain head ``u_bank0.rdata[61]`` had +0.028 ns of setup and
-0.013 ns of shift hold at the fast corner, a window of 0.015 ns in which no
hold cell fits, since the delay cells are about three times slower at the
slow corner. The scan-in bound ignores clock latency, so the final stage now
takes such a head's clock from its leaf buffer's input, about 0.08 ns earlier
at the fast corner, and keeps the move only if no path of any mode and corner
ends below its worst slack before the move or below 0. On the 64 KB chip it
moves that one head (flow's extraction: hold -0.009 to +0.072 ns), and
sign-off's slack check passes with setup +0.013 and hold +0.025 ns (run
``t61b``). No head of the 32 KB chip moves.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record LAYOUT_THREADS=4 TOOL_THREADS=6
SIGNOFF_THREADS=12`` ran on a clean clone of 272b439 (run ``full17``). It
built both layouts side by side in about 11 minutes and signed off both
chips in SIGNOFF PASS, 29 checks passed each (64 KB sign-off run 1,993 s
to LVS, 32 KB 1,692 s). The clone has no lock beside it, so its lock check was
not applicable; ``signoff lock`` passes in the project. Both chips passed the
project's checks before their sign-off: equivalence, the scan flush (16 of
16 chains, a cut chain caught), the sync rule after a shift (6 of 6, the
gated copy failing 4), the four-state run, the SPI reset bench, the pad
check (23 of 23, four damaged copies failing), the floorplan check (13 of
13), the spare report and the hand-off copies and their check; the 64 KB
run also the case checks, both design files' case periods, the RTL
equivalence with 5.1 and the transmit reset bench.

==============================  ==================  ==================  ==================  ==================
figure                          6.0, 64 KB          6.1, 64 KB          6.0, 32 KB          6.1, 32 KB
                                (``full15``)        (``full17``)        (``full16``)        (``full17``)
==============================  ==================  ==================  ==================  ==================
utilization, final              75.6%               75.5%               62.3%               62.3%
synthesized cells               38,480              38,462              38,198              38,357
placed cells                    52,739              52,306              52,347              52,618
function setup slow/typ/fast    +0.013 +1.440       +0.013 +1.427       +0.019 +1.423       +0.002 +1.428
                                +2.248              +2.233              +2.242              +2.243
function hold slow/typ/fast     +0.230 +0.156       +0.260 +0.166       +0.252 +0.159       +0.266 +0.165
                                +0.105              +0.087              +0.107              +0.106
shift setup slow/typ/fast       +1.686 +4.447       +0.884 +4.009       +1.653 +4.426       +1.612 +4.392
                                +5.831              +5.611              +5.819              +5.792
shift hold slow/typ/fast        +0.182 +0.072       +0.217 +0.081       +0.185 +0.072       +0.266 +0.106
                                +0.028              +0.025              +0.026              +0.046
read path (flow's extraction)   +0.439 (bank 5)     +0.308 (bank 0)     +1.183 (bank 2)     +1.033 (bank 2)
power, clock power              98.68, 9.18 mW      98.69, 9.22 mW      97.84, 8.54 mW      97.97, 8.68 mW
IR drop                         0.18%               0.16%               0.15%               0.15%
wire                            4.39 m              4.34 m              4.35 m              4.36 m
spares                          1,911 in 147        1,924 in 148        2,067 in 159        2,054 in 158
DRC, LVS                        0, 21 of 21         0, 21 of 21         0, 19 of 19         0, 19 of 19
==============================  ==================  ==================  ==================  ==================

The 64 KB chip's shift setup at the slow corner falls from +1.686 to +0.884 ns.
Its worst path is the 9 ns bound from ``u_regs.sync_out`` to the
``sync_out`` pin, which holds in both modes and reads +0.881 ns in the flow's
port report of the function mode too.

The release runs ``release16`` and ``release17`` (``signoff run CONFIG
--release -D results=`` the ``full17`` build of each chip, from the project,
after ``full17``'s recorded figures were committed) ended in SIGNOFF PASS:
64 KB 31 checks, record 19 of 19, 1,843 s; 32 KB 31 checks, record
19 of 19, 1,657 s. ``.ci/run`` on a clone of 272b439 with an empty HOME passed
20 of 20 steps in 636 s (run ``ci62``).

Not run or open
---------------

* The chain-head window stays the binding margin of both chips.
* A transaction whose ``spi_cs_n`` fell in reset with no edge before the
  release is accepted once the port is armed, as the specification gives.
* Both reset benches simulate without delays and check when the clears
  happen, not a split capture.
* The kit's extra DRC rules were not run on 6.1.
