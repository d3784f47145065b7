Integration notes
=================

gaspeite-esc is handed over as a finished chip for a 100-lead LQFP. These
notes cover what a board and its firmware need, and the views that chip-level
work reads.

Hand-off views
--------------

``make views`` writes every view into ``build/views/`` from the final routed
database, in one session a corner. None of them is committed. They are
rebuilt from the checkout. The figures of these notes and of the targets
table come from the layout of commit 54f11e7, on which sign-off runs
``full4`` and ``full5`` were made.

=========================  =============================================================
view                       content
=========================  =============================================================
``gaspeite_esc.gds``       the chip with pads, bond pads, seal ring and fill
``gaspeite_esc.lef``       the chip's abstract, signal pins on the bond pads' Metal5 and
                           supply pins on their TopMetal2
``gaspeite_esc_slow.lib``  timing model of the chip at 1.08 V and 125 C, function mode,
``gaspeite_esc_typ.lib``   from the extracted layout, at 1.2 V and 25 C, and at 1.32 V
``gaspeite_esc_fast.lib``  and -40 C, each written with its own corner loaded
``gaspeite_esc_*.spef``    the flow's extraction with nominal rules, one file a corner,
                           without records for the port nets, which have no wire
``gaspeite_esc.v``         the final netlist with scan, pads and SRAMs, without bond pads, corner cells,
                           fill, filler and decap cells
``gaspeite_esc.sdc``       the function-mode constraints as the flow read them; the
                           committed ``constraints/gaspeite_esc.func.sdc`` and
                           ``constraints/gaspeite_esc.shift.sdc``, with the shared
                           ``constraints/gaspeite_esc.common.sdc``, are the source of
                           both modes
=========================  =============================================================

The pad list and the bonding diagram are in the pads chapter.

Supplies
--------

The core runs from 1.2 V on VDD and VSS (eight pads, two a side) and the pad
ring from 3.3 V on IOVDD and IOVSS (six pads, none on the north side). The
typical core power on the sustained workload is given in the sign-off
records.

Clocks and reset
----------------

``clk_core`` must run at 100 MHz or less. ``tx_ref_clk`` runs at 62.5 MHz
and drives both transmit sides and their forwarded clocks. Each receive port
takes its neighbour's forwarded 62.5 MHz clock, which may differ from
``tx_ref_clk`` by up to 100 ppm either way. ``spi_sclk`` runs at up to 20 MHz
and must be low while ``spi_cs_n`` is high.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

The table gives the delay from each clock pin to the clock pins of its
registers and SRAMs in the routed chip, with the input pad, at the slow
(1.08 V, 125 C) and fast (1.32 V, -40 C) corners. Minimum is the earliest
arrival and maximum the latest, under the constraints' 5% early and late
derates, so the skew column is an upper bound. The port columns cover only
the registers that capture an input pin or launch an output pin of that
clock, which is the insertion a board budget sees. The forwarded clocks are
measured to their output pins, with the 10 pF board load. The figures come
from ``make clock-report`` on the layout of commit 54f11e7, the layout of
sign-off run ``full4``, with the flow's own extraction.

==============  ======  =====  =======  =======  =======  ============  ============
clock           corner  sinks  min ns   max ns   skew ns  port min ns   port max ns
==============  ======  =====  =======  =======  =======  ============  ============
``clk_core``    slow    6,496  2.155    2.853    0.699    2.179         2.730
``p0_rx_clk``   slow      879  1.491    1.840    0.349    1.495         1.838
``p1_rx_clk``   slow      807  1.373    1.676    0.303    1.386         1.655
``tx_ref_clk``  slow      256  1.665    1.978    0.312    1.665         1.951
``spi_sclk``    slow       82  1.082    1.293    0.211    1.083         1.293
``p0_tx_clk``   slow      pin  5.568    6.242
``p1_tx_clk``   slow      pin  5.580    6.258
``clk_core``    fast    6,496  0.937    1.313    0.376    0.943         1.263
``p0_rx_clk``   fast      879  0.642    0.792    0.150    0.644         0.789
``p1_rx_clk``   fast      807  0.587    0.718    0.131    0.596         0.710
``tx_ref_clk``  fast      256  0.733    0.870    0.138    0.733         0.864
``spi_sclk``    fast       82  0.461    0.551    0.090    0.461         0.551
``p0_tx_clk``   fast      pin  2.460    2.759
``p1_tx_clk``   fast      pin  2.459    2.758
==============  ======  =====  =======  =======  =======  ============  ============

The constraints time each port budget of the interface chapter from the mean
insertion of its port registers at each corner, so the budgets at the pins
already hold the insertion above, and a board needs no allowance of its own
for it. The spread between the earliest and latest port register, up to
0.55 ns on ``clk_core`` at the slow corner, is what the board sees of the
skew.

Reset
~~~~~

``rst_n`` is asynchronous and active low. Every clock should run while it is
low, so that each domain's reset synchronizer releases. After the release the
SPI host must hold ``spi_cs_n`` high for at least 40 ns before its first
transaction.

Start-up
--------

After reset no window is active and every frame passes unchanged apart from
its regenerated FCS. The host then:

#. reads ``ID`` (0x47534331) and ``WINDOWS`` over SPI;
#. writes the process data it wants to serve into memory with ``WRITE_MEM``;
#. writes each window's shadow entry;
#. writes ``COMMIT`` with bit 0 set, and reads ``STATUS`` until bit 0 falls,
   which happens at the next frame start on port 0.

A shadow write while a commit is pending cancels it, so the host must finish
the whole table before it writes ``COMMIT``.

Test
----

Scan uses sixteen chains, one clock domain each. With ``test_mode`` = 1 and
``scan_en`` = 1, ``p0_rx_data[7:0]`` and ``p1_rx_data[7:0]`` carry scan in
and ``p0_tx_data[7:0]`` and ``p1_tx_data[7:0]`` carry scan out, with every
clock at 40 ns. The chain list is written by the flow into
``build/flow/scan_chains.txt``. ``test_mode`` must be 0 in function.
