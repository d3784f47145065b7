Constraints
===========

The chip is timed in two modes. The function mode runs every clock at its
own period with scan and the reset bypass off. The shift mode runs every
clock pad at 40 ns with ``scan_en`` and ``test_mode`` high, as a tester
drives the scan chains. Each mode has its own SDC, and both read a common
file with the forwarded clocks, the board, the on-chip variation, the
asynchronous inputs and the clock crossings.

=================================  ===============================================
file                               contents
=================================  ===============================================
``gaspeite_esc.func.sdc``          function clocks, case analysis, port budgets
``gaspeite_esc.shift.sdc``         shift clocks, case analysis, tester budgets
``gaspeite_esc.common.sdc``        forwarded clocks, scan pins, uncertainty,
                                   derates, board, ``rst_n``,
                                   ``sync_out``, clock crossings,
                                   ``clk_core`` to ``spi_miso``
=================================  ===============================================

All figures are in ns and pF. Pad delays quoted below are the kit's Liberty
figures for ``sg13g2_IOPadIn`` and ``sg13g2_IOPadOut30mA`` with the board
driver and load of this chapter, without derates.

Clocks
------

Every clock is created on its input port, so the pad delay is part of the
clock's insertion delay. The transmit clocks are generated clocks on their
output ports with ``tx_ref_clk`` as master, because ``esc_core`` passes
``tx_ref_clk`` straight to the ``c2p`` pins of their pads.

==============  ================  ===========  ==========
clock           source            function     shift
==============  ================  ===========  ==========
``clk_core``    port              9            40
``p0_rx_clk``   port              16           40
``p1_rx_clk``   port              16           40
``tx_ref_clk``  port              16           40
``spi_sclk``    port              50           40
``p0_tx_clk``   port, generated   16           40
``p1_tx_clk``   port, generated   16           40
==============  ================  ===========  ==========

Every clock carries 0.3 ns of setup and 0.05 ns of hold uncertainty. Cells
and nets are derated by 5% early and late, on clock and data paths alike.
Clocks are ideal until the clock tree is built. A script that sets
``::clock_tree_built`` to 1 before it reads the SDC gets propagated clocks,
so the layout flow reads the function SDC again after clock tree synthesis,
ahead of timing repair.

Modes
-----

==============  ==========  ===========
port            function    shift
==============  ==========  ===========
``scan_en``     0           1
``test_mode``   0           1
==============  ==========  ===========

Both ports are held by case analysis. In the function mode this removes
the scan inputs of the scan-out multiplexers and holds the clock gates'
test enables low. In the shift mode it removes the functional inputs of
those multiplexers, holds every clock gate open, and lets ``rst_n`` reach
the resets directly through the reset synchronizers' bypass. Note that a
scan flop's ``D`` and ``SCD`` inputs are both timed in both modes, since the
cell's setup and hold arcs carry no condition on the scan enable.

Board
-----

Every input is driven by ``sg13g2_buf_4`` (pin ``X``), clock inputs
included. Every output, the forwarded clocks included, drives 10 pF. The
output pads' Liberty limit of 2.6 pF lies below that load, while their delay
tables reach 30 pF, so sign-off holds the 38 output pad pins to the table
range instead.

============================  ==========  ==========  ==========
pad path                      slow        typical     fast
============================  ==========  ==========  ==========
input, rising (driver, pad)   0.33        0.21        0.14
input, falling                0.97        0.62        0.40
output into 10 pF, rising     4.1         2.5         1.8
output into 10 pF, falling    3.9         2.2         1.4
============================  ==========  ==========  ==========

Port budgets
------------

Every port sits on a pad, so each budget counts from the clock edge at the
clock's own pin, as the specification's limits state them. The delays are
given against the clock itself, with no reference pin, and stay as written
before and after the tree.

Function mode:

=================================================  =========  ======  ======  ==============
ports                                              clock      min     max     kind
=================================================  =========  ======  ======  ==============
``p0_rx_data[15:0]``, ``p0_rx_valid``              p0_rx_clk  2.0     5.2     input
``p1_rx_data[15:0]``, ``p1_rx_valid``              p1_rx_clk  2.0     5.2     input
``p0_tx_data[15:0]``, ``p0_tx_valid``              p0_tx_clk  0.0     5.2     output
``p1_tx_data[15:0]``, ``p1_tx_valid``              p1_tx_clk  0.0     5.2     output
``spi_cs_n``, ``spi_mosi``                         spi_sclk   0.0     20.0    input
``spi_miso``                                       spi_sclk   0.0     20.0    output
``sync_out``                                       none       none    9.0     maximum delay
``rst_n``                                          none       none    9.0     maximum delay
=================================================  =========  ======  ======  ==============

Receive
~~~~~~~

Data is valid at the pin from 5.2 ns after a rising edge of the receive
clock at its pin until 2.0 ns after the next one, and is captured in flops
beside the pads. The setup window is 16 - 5.2 - 0.3 = 10.5 ns, of which the
data pad takes up to 1.0 ns at the slow corner, while the clock pad and tree
delay the capture edge and so widen the window.

Hold is the binding side. The data reaches the capture flops no earlier
than 2.0 + 0.14 ns (fast corner) after the clock edge at the pin, and the
capture edge follows the clock pad and tree, derated late. The capture
flops must therefore see the receive clock within about 2.0 ns of its pin,
pad included, less their hold time. The fast corner binds.

Transmit
~~~~~~~~

Data launches on the rising edge of ``tx_ref_clk`` and is sampled by the
neighbour on the next rising edge of ``pN_tx_clk``, with a setup of 5.2 ns
and a hold of 0 ns at the pins. With ideal clocks the data path has
16 - 5.2 - 0.3 = 10.5 ns from the edge at the ``tx_ref_clk`` pin, and the
output pad takes 4.1 ns of it (slow corner), which leaves 6.4 ns for the
input pad, the tree and the launch flop. Once clocks are propagated, the
forwarded clock passes an output pad of the same kind, so the two pad delays
cancel apart from their variation.

Hold at 0 ns is then the binding side. The data pad's falling edge, derated
early, is up to 0.6 ns faster than the clock pad's rising edge derated late,
at every corner. The launch flops must therefore receive ``tx_ref_clk`` at
least about 0.7 ns, less their clock-to-output delay, after it reaches the
``c2p`` pins of the forwarded clock pads. A short, unbuffered path from the
``tx_ref_clk`` pad to those two pads and the launch flops at the end of the
tree serve this.

SPI
~~~

The master's budget is 40% of the 50 ns period each way, 20 ns. ``spi_mosi``
is sampled on the rising edge and has 50 - 20 - 0.3 = 29.7 ns to reach its
flop. ``spi_miso`` is launched on the rising edge before the one on which the
host samples it, and has the same 29.7 ns for the clock insertion, the flop
and the 4.1 ns output pad.

The minimum of 0 ns makes hold binding. ``spi_mosi`` must reach its flops
later than the ``spi_sclk`` insertion delay plus the hold time, so the
layout adds delay on this input. The setup side has more than 20 ns for it.

``spi_cs_n`` has the same budget as ``spi_mosi``. It clears the transaction
flops of ``spi_sclk`` asynchronously, so its edges are recovery and removal
checks against ``spi_sclk``. The core never sees the pin. It sees a
``spi_sclk`` flop that only ``spi_cs_n`` clears, through a synchronizer, so
the only paths from the pin end in ``spi_sclk`` flops and, for the first
status bit, at ``spi_miso``.

The first MISO bit, status bit 7, has no launch edge. It is driven from the
fall of ``spi_cs_n`` until the first rising edge, through logic from the
``spi_cs_n`` pad to the ``spi_miso`` pad. ``spi_cs_n`` may arrive 20 ns after
a rising edge and MISO is wanted 20 ns before the next one, so this path is
timed inside the SPI budgets and has 10 ns at the 50 ns period. The host therefore lets
``spi_cs_n`` fall at least 30 ns before the first rising edge. The bit is
gated by the acceptance flag, a ``clk_core`` flop. The flag drives MISO only
between the fall of ``spi_cs_n`` and the first rising edge. It rises once
after each release of ``rst_n``, within three core cycles, and the host
leaves 40 ns after the release before its first edge, so the flag is settled
long before the host samples the bit, and the paths from ``clk_core``
registers to ``spi_miso`` are false paths. An assertion in the SPI reset
testbench checks that the flag rises only while ``spi_sclk`` is stopped and
``spi_cs_n`` is high, or before the first edge of a transaction whose
``spi_cs_n`` fell before the release.

sync_out
~~~~~~~~

``sync_out`` comes from a ``clk_core`` flop beside its pad. It has no board
budget, because it is a pulse of ``SYNC_LENGTH`` core cycles that the drives
take asynchronously. It is bounded to 9 ns from the ``clk_core`` edge at its pin
(clock insertion, flop and output pad), one core period, which leaves no
unconstrained endpoint and keeps the pulse edges within a cycle of the core
clock.

rst_n
~~~~~

``rst_n`` asserts every reset at once and is released through the reset
synchronizers, or in test mode through their bypass. It has no input delay.
Every path from it is bounded to 9 ns without clock latency and has no hold
or removal check. The bound covers the pad and the reset buffer tree to the
farthest reset pin.

Shift mode
~~~~~~~~~~

The tester's budget is 25% of the 40 ns shift period each way, 10 ns, with a
minimum of 0 ns. Ports that are not scan pins keep their function-mode clock.

Stitching assigns each of the 16 chains the scan pins nearest its ends, so
the clock behind a scan pin follows the placement. The tester drives every
clock pin from one 40 ns clock, so all edges coincide, and each scan pin
(``p0_rx_data[7:0]``, ``p1_rx_data[7:0]``, ``p0_tx_data[7:0]``,
``p1_tx_data[7:0]``) is timed against all five clocks.

As with SPI, the minimum of 0 ns makes every input's hold binding. Each
input must reach its flops later than that flop's clock insertion delay, so
the layout must repair hold in the shift mode too, with this SDC.

Scan pins in the function mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The setup and hold checks of a scan flop's ``SCD`` pin carry no condition on
the scan enable, so the timer checks them in the function mode as well.
Each scan-in pin then reaches the head of its chain, whose clock need not be
the pin's receive clock. These paths carry no data in the function mode.
Once the chains are stitched, they are bounded to one core period (9 ns)
from the pin without clock latency, and have no hold check. After the
receive budget of 5.2 ns, the pad (1.1 ns) and the flop's setup time (0.3 to
0.5 ns), about 2.3 ns remain at the slow corner for the wire to the chain
head and for the hold delay that the shift mode needs on the same path.

That hold delay is set by the clock insertion delay at the chain head, about
0.97 ns at the fast corner for ``clk_core``, against a pad that passes the
pin in 0.15 ns there. The delay cells that make up the difference are about
2.9 times slower at the slow corner, so a ``clk_core`` chain head has a
window of only 0.15 to 0.4 ns of slow-corner delay that meets both checks.
Stitching therefore starts each chain at the flop of its clock nearest its
scan-in pad, so that no wire across the core eats into the window, and the
flow repairs the chain heads' shift-mode hold with a margin of its own.

After routing, the flow takes hold cells out of a head's scan-in path where
its setup is short and its hold can spare them. A head whose window is too
narrow for any hold cell, so that its shift-mode hold stays below 0, takes
its clock from the input of its leaf clock buffer instead. The scan-in bound
ignores clock latency, so the earlier clock (about 0.08 ns at the fast
corner) gives the head hold without costing its setup. The move stands only
if no path of any mode and corner ends below its worst slack before the move
or below 0. It moves ``u_bank0.rdata[61]`` on the 64 KB chip of release 6.1
and no head on the 32 KB chip.

The 9 ns core clock
-------------------

Release 4.0 runs ``clk_core`` at 9 ns. Before any new layout, the routed
layout of release 3.0 (a rebuild of its design commit whose DEF equals run
``full9``'s) was timed with the 9 ns constraints, by sign-off's timing and
power checks (run ``t30_9``, ``signoff run --only
parasitics,slack,power,constrained,sdc,exceptions``) and by the flow's
endpoint survey (``make period-survey``) on sign-off's own extraction. The
survey sorts the worst path of each endpoint into classes. A path stops
meeting at the period of 9 ns less its slack, since all of it lies within
one cycle.

=====================  =========  =======  ============  ===========  ========================================
class (slow corner)    endpoints  failing  within 0.5    worst slack  stops at, fix
=====================  =========  =======  ============  ===========  ========================================
scan-in bounds         16         15       1             -0.406       9.41 ns, chain heads at their pads
crossbar merge         3,528      0        32            +0.015       8.99 ns, repair at 9 ns
window compare         2,449      0        15            +0.262       8.74 ns, repair at 9 ns
macro read             512        0        191           +0.300       8.70 ns, none (clock-to-output)
registers              1,346      0        0             +0.885       8.12 ns
rewrite                264        0        0             +1.247       7.75 ns
port (``sync_out``)    253        0        0             +1.594       7.41 ns
parser                 782        0        0             +1.729       7.27 ns
port logic             2,718      0        0             +1.760       7.24 ns
reset recovery         2,754      0        0             +5.008       4.0 ns
macro request          1,128      0        0             +6.433       2.6 ns
crossings              373        0        0             +7.005       2.0 ns
=====================  =========  =======  ============  ===========  ========================================

The slack histogram of the same run has 15 endpoints below 0 (all scan-in
bounds), 11 from 0 to 0.25 ns, 228 from 0.25 to 0.5 ns and 385 from 0.5 to
0.75 ns, most of them SRAM read data. Hold in the function mode at the fast
corner is +0.103 ns at worst (window compare), with no class below +0.1 ns.

The plan, by class:

* Scan-in bounds fail because stitching took chain heads where the
  serpentine order ended, some of them across the core from their scan-in
  pads (see Scan pins in the function mode). Each chain
  starts at the flop of its clock nearest its pad, and the flow repairs the
  heads' shift-mode hold with its own margin (0.08 ns), so that the hold
  delay does not take the setup window.
* The crossbar merge (``held_offset`` to ``out_data``, 19 logic levels) and
  the window compare were repaired against 10 ns in 3.0. The flow's repair
  at 9 ns closes them by sizing and buffering. The RTL stays as it is unless
  the repair fails at global route.
* The SRAM read path is bounded by the macro's clock-to-output (7.27 ns at
  the slow corner, 7.64 ns derated) and cannot be repaired, apart from the
  wire from ``A_DOUT`` to the read-data flop. It meets at 9 ns with 0.3 ns.
  Useful skew is held in reserve: an earlier bank clock gains the read path
  what the request path (6.4 ns spare) gives up, and eases hold at the
  request pins at the fast corner rather than costing it.
* The channels between the banks carry the request and return wires of
  banks 0, 1, 4 and 5. Their routed wires are checked for detours on every
  candidate (``make detour-report``).
* Crossings and asynchronous inputs have at least 1.6 ns left under their
  9 ns bounds, so they need no change.
* Hold: the flow's margin rises from 0.05 to 0.1 ns to keep the function
  mode's sign-off hold at +0.095 ns or better.

Power at 9 ns was measured on the same 3.0 layout, with sign-off's workload
run at 9 ns (run ``t30_9``): 98.31 mW against 96.39 mW at 10 ns, of which
the clock trees and gates take 8.79 mW against 8.11. The pads (70.07 mW) and
the SRAMs follow the frame rate, which stays at line rate, so only the
clocked logic grows, and the gated branches less than the period. The 99.0
mW limit leaves 0.69 mW for everything the 9 ns layout adds, hold and repair
cells included, so every candidate's power is measured before it is taken.

Crossings
---------

All clocks are asynchronous to each other. Every path between two clocks
either ends in a two-flop synchronizer or carries data that such a
synchronizer qualifies and that is held stable meanwhile. Each path is
bounded by ``set_max_delay 9 -ignore_clock_latency`` with the hold check
removed. 9 ns is the period of ``clk_core``, the faster clock of every pair,
so a Gray pointer or toggle settles before the next change is launched, and
a held word settles before the synchronized flag that qualifies it.

The bounds name the registers of each clock, not the clocks, so that paths
from ports keep their port budgets. In the shift mode a scan pin is timed
against every clock, and a clock-based bound would cut its paths into the
other domains to 9 ns including the tester's 10 ns.

==========================  ==================================================
pair                        what crosses
==========================  ==================================================
clk_core, p0_rx_clk         receive buffer: Gray pointers, liveness flags and
                            buffer words; hold flop ``p0_rx_run`` into the
                            receive-side reset synchronizer
clk_core, p1_rx_clk         the same for port 1
clk_core, tx_ref_clk        both transmit buffers, the start and dry toggles,
                            hold flops ``p0_tx_run`` and ``p1_tx_run`` into
                            the read sides' two-flop synchronizers
clk_core, spi_sclk          request and answer toggles with their held words,
                            ``PIPE`` ready flag, acceptance flag
==========================  ==================================================

The structure of each crossing (synchronizer, qualified word, reset
synchronizer) is listed in the sign-off configuration and checked on the
final netlist.

Exceptions
----------

Every exception of the SDC files, with its reason:

==========================================  ====================  ==========================================
exception                                   modes                 reason
==========================================  ====================  ==========================================
``set_case_analysis`` on ``scan_en``,       function (0),         selects the mode
``test_mode``                               shift (1)
``set_max_delay 9 -ignore_clock_latency``   both                  asynchronous reset, released through
and ``set_false_path -hold`` from                                 synchronizers or bypassed in test mode
``rst_n``
``set_max_delay 9`` to ``sync_out``         both                  no board budget, bounded to one core
                                                                  period
``set_max_delay 9 -ignore_clock_latency``   both                  synchronized crossings, see Crossings
and ``set_false_path -hold`` between the
registers of ``clk_core`` and each other
clock, both ways
``set_max_delay 9 -ignore_clock_latency``   function              scan data pins are idle, see Scan pins
and ``set_false_path -hold`` from the scan                        in the function mode
pins to the ``SCD`` pins
``set_false_path`` from the registers of    both                  the acceptance flag is settled before
``clk_core`` to ``spi_miso``                                      the host samples MISO, see SPI
==========================================  ====================  ==========================================

There is no multicycle path, no false path inside one clock, no clock group
and no disabled arc.

Use in the flow
---------------

The function SDC serves synthesis and every layout stage. Before the clock
tree it times ideal clocks. After the tree the flow sets
``::clock_tree_built`` to 1 and reads the SDC again, which propagates every
clock, before it repairs timing. Port delays carry no reference pin, so
reading the file again replaces them cleanly.

The flow repairs the function mode. The shift mode needs its own hold
repair (scan paths, and the inputs under the tester's 0 ns minimum), since
case analysis removes those paths from the function mode.

The timer's setup check lists ``p0_tx_clk`` and ``p1_tx_clk`` as
unconstrained endpoints. They are the sources of the forwarded clocks, and
their timing is that of the transmit ports against them.

Sign-off corners
----------------

Each corner adds the pad Liberty of the same process corner and core
supply. The SRAM has no view at -40 C, so its fast view at -55 C serves the
fast corner.

==================  ===========================  ================
corner              pad view                     SRAM view
==================  ===========================  ================
slow_1p08V_125C     slow_1p08V_3p0V_125C         slow_1p08V_125C
typ_1p20V_25C       typ_1p2V_3p3V_25C            typ_1p20V_25C
fast_1p32V_m40C     fast_1p32V_3p6V_m40C         fast_1p32V_m55C
==================  ===========================  ================
