Integration notes
=================

gaspeite-esc is handed over as a finished chip for a 100-lead LQFP. These
notes cover what a board and its firmware need, and the views that chip-level
work reads.

Hand-off views
--------------

``make views`` writes every view of the chip into ``build/views/`` from the
final routed database, in one session a corner. None of them is committed.
They are rebuilt from the checkout. The figures of these notes are those of
release 4.1, the signed-off 9 ns grade of the 2,738 um chip, whose layout is
that of release 4.0. They come from the release build of commit aedadaf, a
clean ``make signoff`` (run ``full11``), whose final DEF equals that of
candidate ``E`` and of run ``full10`` byte for byte. The release build of
release 4.1 (commit 1e05c9c, run ``full12``) has the same final DEF, and
``make clock-report`` and ``make port-report`` on it gave the same tables.

=========================  =============================================================
view                       content
=========================  =============================================================
``gaspeite_esc.gds``       the chip with pads, bond pads, seal ring and fill
``gaspeite_esc.lef``       the chip's abstract, signal pins on the bond pads' Metal5 and
                           supply pins on their TopMetal2
``gaspeite_esc_slow.lib``  timing model of the chip at 1.08 V and 125 C, function mode,
``gaspeite_esc_typ.lib``   from the extracted layout, at 1.2 V and 25 C, and at 1.32 V
``gaspeite_esc_fast.lib``  and -40 C, each written with its own corner loaded and its
                           capacitance scaled as sign-off scales that corner (1.12 slow,
                           1 typical, 0.88 fast)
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

``clk_core`` must run at 111 MHz (9.0 ns) or less; releases 1.x to 3.0
were signed off at 100 MHz. It must also run at 93.75 MHz (10.67 ns) or
more to keep line rate, since a word takes up to six core cycles and arrives
every 64 ns. ``SYNC_LENGTH`` counts core cycles, so the default pulse of 100
cycles lasts 0.9 us at 9 ns. ``tx_ref_clk`` runs at 62.5 MHz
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
from ``make clock-report`` on the build of run ``full11`` (the same on run
``full12``), with the flow's own
extraction scaled by corner as sign-off scales it.

==============  ======  =====  =======  =======  =======  ============  ============  ========
clock           corner  sinks  min ns   max ns   skew ns  port min ns   port max ns   tree mW
==============  ======  =====  =======  =======  =======  ============  ============  ========
``clk_core``    slow    6,498  1.824    2.307    0.484    1.864         2.230         6.96
``p0_rx_clk``   slow      879  1.738    2.049    0.311    1.738         2.020         0.62
``p1_rx_clk``   slow      807  1.629    1.946    0.317    1.632         1.910         0.58
``tx_ref_clk``  slow      256  1.495    1.784    0.289    1.495         1.770         0.45
``spi_sclk``    slow       82  1.325    1.575    0.250    1.325         1.575         0.02
``p0_tx_clk``   slow      pin  5.422    6.057
``p1_tx_clk``   slow      pin  5.402    6.034
``clk_core``    fast    6,498  0.784    1.023    0.238    0.789         0.976
``p0_rx_clk``   fast      879  0.728    0.867    0.139    0.728         0.859
``p1_rx_clk``   fast      807  0.676    0.811    0.135    0.676         0.803
``tx_ref_clk``  fast      256  0.648    0.776    0.128    0.648         0.767
``spi_sclk``    fast       82  0.593    0.689    0.096    0.593         0.689
``p0_tx_clk``   fast      pin  2.386    2.662
``p1_tx_clk``   fast      pin  2.371    2.645
==============  ======  =====  =======  =======  =======  ============  ============  ========

The last column is the power of each tree with its clock gates on the
workload at the typical corner, from ``make power-split`` on sign-off run
``full11``, without the clock pads. The forwarded clocks' power is in their
output pads.

The constraints time each port budget of the interface chapter from the mean
insertion of its port registers at each corner, so the budgets at the pins
already hold the insertion above, and a board needs no allowance of its own
for it. The spread between the earliest and latest port register, up to
0.37 ns on ``clk_core`` at the slow corner, is what the board sees of the
skew.

Port timing as built
~~~~~~~~~~~~~~~~~~~~

The table gives the worst slack of each port budget in function mode on the
routed chip, from ``make port-report`` on the build of run ``full11`` (the same
on run ``full12``), with the
flow's own extraction scaled by corner and the constraints' derates. The receive and
transmit budgets are taken against the
forwarded clock at its pad, the SPI budgets against ``spi_sclk`` at its pad.
``sync_out`` and ``rst_n`` have no board budget and are bounded to 9 ns.

==================================  =============  ===========  ===========  ===========  ===========
ports                               budget         setup slow   hold slow    setup fast   hold fast
==================================  =============  ===========  ===========  ===========  ===========
``p0_rx_data``, ``p0_rx_valid``     2.0 to 5.2 ns  7.625        0.776        9.331        0.314
``p1_rx_data``, ``p1_rx_valid``     2.0 to 5.2 ns  7.459        0.597        9.257        0.227
``p0_tx_data``, ``p0_tx_valid``     0.0 to 5.2 ns  6.920        1.489        9.047        0.320
``p1_tx_data``, ``p1_tx_valid``     0.0 to 5.2 ns  7.129        1.525        9.095        0.311
``spi_cs_n``, ``spi_mosi``          0 to 20 ns     24.147       1.202        27.638       0.403
``spi_miso``                        0 to 20 ns     22.829       5.618        26.719       2.188
``sync_out``                        9 ns bound     1.568                     5.771
``rst_n``                           9 ns bound     2.912                     6.640
==================================  =============  ===========  ===========  ===========  ===========

Slacks are in ns. Bits 7:0 of both receive buses also reach the scan chain
heads, which function mode bounds to 9 ns from the pin. That bound is the
chip's worst setup path, which sign-off reads as 0.018 ns at the slow corner
(``p0_rx_data[0]`` to the head ``u_core.u_tx0.tx_data[1]``, run
``full11``).

Reset
~~~~~

``rst_n`` is asynchronous and active low. Every clock should run while it is
low, so that each domain's reset synchronizer releases. Each reset asserts at
once and is released through a two-flop synchronizer in its own clock. The
table counts the rising edges of each domain's clock after ``rst_n`` rises,
from the RTL, with ``CONTROL`` at its reset value 0x00.

.. list-table::
   :header-rows: 1

   * - logic
     - clock
     - released at
   * - registers, SPI bridge core side
     - ``clk_core``
     - edge 2
   * - ``CONTROL`` run flags
     - ``clk_core``
     - edge 3
   * - ``PIPE`` and the core side of all four buffers
     - ``clk_core``
     - edge 5, memory ready (status bit 1) from edge 6
   * - receive capture, receive buffer write side
     - receive clock
     - 2 edges after the run flag rises, then writing once the read side's
       running flag has passed a two-flop synchronizer
   * - transmit buffer read side
     - ``tx_ref_clk``
     - 2 edges after the run flag rises, then reading once the write side's
       running flag has passed a two-flop synchronizer
   * - transmit send logic and dry count
     - ``tx_ref_clk`` and ``clk_core``
     - edge 2 of each, since they follow ``rst_n`` alone
   * - SPI shift logic
     - ``spi_sclk``
     - at once, and ``spi_cs_n`` high also clears it

Counted at the nominal periods, every domain is running within 0.15 us
after ``rst_n`` rises. This is a count from the RTL, not a measurement. After release a receive port discards beats until the first beat of
the next frame, and a transmit side discards words until the next frame
start. Setting a ``CONTROL`` bit holds its domain in the same way, and
clearing it releases the domain in the order above, counted from the
``clk_core`` edge that updates the run flag.

After the release the SPI host must hold ``spi_cs_n`` high for at least
40 ns before its first transaction. A transaction is accepted only if
``rst_n`` is high from its first rising ``spi_sclk`` edge to its end, and
status bit 0 tells the host so.

Start-up
--------

After reset no window is active and every frame passes unchanged apart from
its regenerated FCS. The host brings the chip up over SPI in this order:

#. waits at least 40 ns with ``spi_cs_n`` high after ``rst_n`` rises;
#. reads ``ID`` (0x47534331) and ``WINDOWS`` with ``READ_REG``, and checks
   that bit 0 of each status byte is 1;
#. if it keeps a domain in reset, writes ``CONTROL`` first and reads it back
   in ``STATUS`` bits 5:1;
#. writes ``SYNC_LENGTH`` if the drives need a pulse other than 100 core
   cycles, or 0 to turn it off;
#. writes the process data it wants to serve with ``WRITE_MEM``, once bit 1
   of the status byte (memory ready) is 1, since a memory command while
   ``PIPE`` is in reset writes nothing;
#. writes each window's shadow entry (``WINDOWn``, 16 bytes);
#. writes ``COMMIT`` with bit 0 set, and reads ``STATUS`` until bit 0 falls,
   which happens at the next frame start on port 0;
#. clears the counters that it watches by writing their low bytes.

A shadow write while a commit is pending cancels it, so the host must finish
the whole table before it writes ``COMMIT``. ``ACTIVEn`` reads back the table
in use.

Sync pulse on read hits
-----------------------

Release 1.1 adds ``SYNC_READ`` (``CONTROL`` bit 5). Drives that latch their
outputs when the master reads their inputs can then take ``sync_out`` from an
input frame (LRD, or LRW) as well as from an output frame. Firmware sets the
bit once, after step 3 of the start-up, by writing ``CONTROL`` with bit 5 set
and the domain bits it wants. A frame that is in flight when the write lands
may use either value, so the first pulse from a read frame should be
expected from the next frame on. ``rst_n`` clears the bit, and firmware must
set it again after every chip reset. A ``PIPE`` reset leaves it set.

Release 1.0 ignores bit 5 and reads it as 0. Firmware written for 1.0 runs
unchanged on 1.1 as long as it writes bits 7:5 of ``CONTROL`` as 0. Firmware
that writes 0xFF to hold every domain and later clears bits 4:0 by
read-modify-write leaves ``SYNC_READ`` set on 1.1, so that read frames start
pulses that 1.0 did not give. Such firmware must write 0x1F in place of 0xFF.

Test
----

Every flop is a scan flop on one of sixteen chains, each of one clock. The
chain list, with each flop in shift order, is written by the flow into
``build/flow/scan_chains.txt``. Each chain starts at the flop of its clock
nearest its scan-in pad. The table gives the chains of the final netlist of
run ``full11`` (commit aedadaf), whose final DEF run ``full12`` repeats.

=====  ==============  =================  =================  ======
chain  clock           scan in            scan out           flops
=====  ==============  =================  =================  ======
0      ``clk_core``    ``p0_rx_data[1]``  ``p0_tx_data[7]``  648
1      ``clk_core``    ``p0_rx_data[4]``  ``p0_tx_data[6]``  649
2      ``clk_core``    ``p0_rx_data[3]``  ``p1_tx_data[5]``  649
3      ``clk_core``    ``p0_rx_data[5]``  ``p1_tx_data[7]``  649
4      ``clk_core``    ``p1_rx_data[0]``  ``p1_tx_data[6]``  650
5      ``clk_core``    ``p0_rx_data[7]``  ``p1_tx_data[3]``  650
6      ``clk_core``    ``p1_rx_data[1]``  ``p1_tx_data[0]``  650
7      ``clk_core``    ``p1_rx_data[4]``  ``p1_tx_data[1]``  650
8      ``clk_core``    ``p1_rx_data[5]``  ``p0_tx_data[3]``  650
9      ``clk_core``    ``p1_rx_data[6]``  ``p0_tx_data[1]``  645
10     ``p0_rx_clk``   ``p0_rx_data[2]``  ``p0_tx_data[0]``  439
11     ``p0_rx_clk``   ``p0_rx_data[6]``  ``p0_tx_data[5]``  440
12     ``p1_rx_clk``   ``p1_rx_data[2]``  ``p1_tx_data[2]``  404
13     ``p1_rx_clk``   ``p1_rx_data[7]``  ``p0_tx_data[2]``  403
14     ``spi_sclk``    ``p1_rx_data[3]``  ``p0_tx_data[4]``  82
15     ``tx_ref_clk``  ``p0_rx_data[0]``  ``p1_tx_data[4]``  256
=====  ==============  =================  =================  ======

The test pins are used as follows.

=============  ===============================================================
pin            use
=============  ===============================================================
``test_mode``  1 for the whole test. It selects the scan outputs onto bits 7:0
               of both transmit buses, bypasses every reset synchronizer, so
               that ``rst_n`` drives the resets directly, and holds no domain
               in reset through ``CONTROL``. It must be 0 in function.
``scan_en``    1 while shifting, 0 for a capture cycle. It opens every clock
               gate, so that each chain shifts through its gated flops.
``rst_n``      1 while shifting and capturing, since in test mode it resets
               every flop at once.
``spi_cs_n``   0 while shifting, since a high level clears the SPI shift
               flops of chain 14.
clock pads     every clock at 40 ns. Inputs change from 0 to 10 ns after a
               rising edge, and outputs are read from 30 ns after it, the
               tester budget to which the shift mode is timed. A chain of n
               flops needs n edges of its clock, 650 for the longest.
=============  ===============================================================

``make signoff`` shifts a pattern through every chain of the final netlist
in simulation (``make scan-test`` with the final netlist), and 16 of 16
chains shifted in runs ``full11`` (commit aedadaf) and ``full12`` (commit
1e05c9c). The SRAMs are not
scanned, and their BIST ports are tied off.
