Integration notes
=================

gaspeite-esc is handed over as two finished chips for one 100-lead LQFP:
``gaspeite_esc`` with 64 KB of process memory and ``gaspeite_esc_32k`` with
32 KB. These notes cover what a board and its firmware need, and the views
that chip-level work reads. Where the chips differ, the section below says
so. Figures of release 6.0 come from its clean ``make signoff`` (run
``full15``, run record r22), and the sections after it keep those of release
5.0 and 5.1 where 6.0 did not measure them again.

The 32 KB chip
--------------

The 32 KB chip fits the same board and firmware as the 64 KB chip, with these
differences:

=====================  ======================================  ======================================
item                   ``gaspeite_esc``                        ``gaspeite_esc_32k``
=====================  ======================================  ======================================
``ID`` (0x0000)        0x47534331, "GSC1"                      0x47533332, "GS32"
process memory         64 KB, physical bytes 0x0000 to         32 KB, physical bytes 0x0000 to
                       0xFFFF                                  0x7FFF
addresses 0x8000 up    their own bytes                         the bytes 0x8000 below (A[15] is
                                                               ignored), for frames and SPI alike
wrap of a window or    at 0xFFFF to 0x0000                     at 0x7FFF and at 0xFFFF to 0x0000
SPI stream
die                    2,738 um square                         2,585 um square
bond wires             1,682 to 2,179 um, steepest 39.8        1,758 to 2,285 um, steepest 40.0
                       degrees (``doc/pads.rst``)              degrees (``doc/pads_32k.rst``)
=====================  ======================================  ======================================

Firmware reads ``ID`` to tell the chips apart. Every register of the 64 KB
chip reads on the 32 KB chip as it does there, ``ID`` aside. A master that
maps windows above 0x7FFF on the 32 KB chip reaches the lower half again, so
the two halves must not hold different process data. Pins, pad order, leads,
supplies, clocks and port timing are the same. Both dies bond every lead as
the same pad list gives, with the same four leads not connected, and the
32 KB chip's longer wires are checked against the same lead-frame model
only; the assembly house's rules decide whether they can be made.

Hand-off views
--------------

``make views`` writes every view of a chip into ``build/views/`` (the 32 KB
chip's, with ``CHIP=32k``, into ``build/views_32k/``) from the final routed
database, in one session a corner, and ``make handoff`` copies them into
``build/handoff/gaspeite_esc/`` and ``build/handoff/gaspeite_esc_32k/`` under
the chip's name. Both chips are built with the top cell ``gaspeite_esc``,
which the testbench instantiates, so the 32 KB chip's copies rename the top
cell to ``gaspeite_esc_32k`` in the GDS, the LEF macro, the Liberty library
and cell, the netlist module, the SPEF and the SDC, and a check holds each
copy to its view exactly but for that name. None of them is committed. They
are rebuilt from the checkout. The table names the 64 KB chip's files, and
the 32 KB chip's carry ``gaspeite_esc_32k`` in their place. Other cells of the
two GDS (the kit's cells and the via cells of the layout) keep their names.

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
from ``make clock-report`` on the build of run ``full13``, with the flow's own
extraction scaled by corner as sign-off scales it. The spare flops, whose
clocks are tied, are not sinks.

==============  ======  =====  =======  =======  =======  ============  ============  ========
clock           corner  sinks  min ns   max ns   skew ns  port min ns   port max ns   tree mW
==============  ======  =====  =======  =======  =======  ============  ============  ========
``clk_core``    slow    6,498  1.904    2.359    0.455    1.931         2.287         7.24
``p0_rx_clk``   slow      879  1.483    1.758    0.274    1.483         1.748         0.59
``p1_rx_clk``   slow      807  1.461    1.710    0.249    1.474         1.695         0.50
``tx_ref_clk``  slow      256  1.492    1.789    0.298    1.492         1.761         0.50
``spi_sclk``    slow       82  1.307    1.576    0.269    1.307         1.563         0.02
``p0_tx_clk``   slow      pin  5.397    6.026
``p1_tx_clk``   slow      pin  5.398    6.030
``clk_core``    fast    6,498  0.818    1.041    0.222    0.828         1.002
``p0_rx_clk``   fast      879  0.639    0.757    0.118    0.650         0.750
``p1_rx_clk``   fast      807  0.633    0.735    0.103    0.640         0.735
``tx_ref_clk``  fast      256  0.626    0.772    0.146    0.626         0.744
``spi_sclk``    fast       82  0.575    0.679    0.103    0.575         0.677
``p0_tx_clk``   fast      pin  2.365    2.637
``p1_tx_clk``   fast      pin  2.373    2.647
==============  ======  =====  =======  =======  =======  ============  ============  ========

The last column is the power of each tree with its clock gates on the
workload at the typical corner, from ``make power-split`` on sign-off run
``full13``, without the clock pads. The forwarded clocks' power is in their
output pads.

The constraints time each port budget of the interface chapter from the mean
insertion of its port registers at each corner, so the budgets at the pins
already hold the insertion above, and a board needs no allowance of its own
for it. The spread between the earliest and latest port register, up to
0.36 ns on ``clk_core`` at the slow corner, is what the board sees of the
skew.

Port timing as built
~~~~~~~~~~~~~~~~~~~~

The table gives the worst slack of each port budget in function mode on the
routed 64 KB chip, from ``make port-report`` on the build of run ``full17``,
with the flow's own extraction scaled by corner and the constraints' derates.
The receive and transmit budgets are taken against the forwarded clock at its
pad, the SPI budgets against ``spi_sclk`` at its pad. ``sync_out`` and
``rst_n`` have no board budget and are bounded to 9 ns.

==================================  =============  ===========  ===========  ===========  ===========
ports                               budget         setup slow   hold slow    setup fast   hold fast
==================================  =============  ===========  ===========  ===========  ===========
``p0_rx_data``, ``p0_rx_valid``     2.0 to 5.2 ns  7.680        0.503        9.379        0.175
``p1_rx_data``, ``p1_rx_valid``     2.0 to 5.2 ns  7.217        0.600        9.220        0.163
``p0_tx_data``, ``p0_tx_valid``     0.0 to 5.2 ns  7.072        1.525        9.101        0.321
``p1_tx_data``, ``p1_tx_valid``     0.0 to 5.2 ns  7.027        1.476        9.134        0.283
``spi_cs_n``, ``spi_mosi``          0 to 20 ns     1.192        0.987        6.130        0.331
``spi_miso``                        0 to 20 ns     1.192        6.210        6.130        2.374
``sync_out``                        9 ns bound     0.881                     5.612
``rst_n``                           9 ns bound     2.448                     6.407
==================================  =============  ===========  ===========  ===========  ===========

The worst SPI setup path is the first status bit's, from ``spi_cs_n`` through
the chip to ``spi_miso``, which has the 10 ns between the two budgets.
Slacks are in ns. Bits 7:0 of both receive buses also reach the scan chain
heads, which function mode bounds to 9 ns from the pin. That bound is each
chip's worst setup path, which sign-off reads at the slow corner as 0.013 ns
on the 64 KB chip (``p1_rx_data[5]`` to the head ``u_core.u_bank0.rdata[61]``)
and 0.002 ns on the 32 KB chip (``p1_rx_data[6]`` to the head
``u_core.u_bank0.rdata[63]``), run ``full17``.

Reset
~~~~~

``rst_n`` is asynchronous and active low. Every clock should run while it is
low, so that each domain's reset synchronizer releases. Where the table gives
no other rule, each reset asserts at once and is released through a two-flop
synchronizer in its own clock. The table counts the rising edges of each
domain's clock after ``rst_n`` rises, from the RTL, with ``CONTROL`` at its
reset value 0x00.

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
   * - transmit buffer read side and start logic
     - ``tx_ref_clk``
     - 2 edges after the run flag rises, and not before the send logic, since
       the run flag passes a two-flop synchronizer (which also clears the side
       only at an edge); then reading once the write side's running flag has
       passed a two-flop synchronizer
   * - transmit send logic and dry count
     - ``tx_ref_clk`` and ``clk_core``
     - edge 2 of each, since they follow ``rst_n`` alone
   * - SPI bridge ``spi_sclk`` side, transaction flag synchronizer
     - ``spi_sclk``, ``clk_core``
     - at once, since ``rst_n`` resets them directly; ``spi_cs_n`` high also
       clears the bit counter and shift register
   * - SPI port armed, so that it accepts a transaction
     - ``clk_core``
     - edge 3, or within 3 edges of ``spi_cs_n`` going high if a transaction
       had a rising ``spi_sclk`` edge before the release

Counted at the nominal periods, every domain is running within 0.15 us
after ``rst_n`` rises. This is a count from the RTL, not a measurement. After release a receive port discards beats until the first beat of
the next frame, and a transmit side discards words until the next frame
start. Setting a ``CONTROL`` bit holds its domain in the same way, and
clearing it releases the domain in the order above, counted from the
``clk_core`` edge that updates the run flag. A transmit bit set in mid-frame
ends the frame being sent as a dry end, which counts once in ``DRY_P0`` or
``DRY_P1``. Frames that arrive while a transmit side is held are discarded
and not counted there.

After the release the SPI host must hold ``spi_cs_n`` high for at least
40 ns before its first transaction. A transaction during which ``rst_n`` falls
is ignored from then on, and one with a rising ``spi_sclk`` edge before the
release is refused whole and reads 0x00, status byte included, so status bit 0 tells
the host.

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

Sync pulse at short frame spacing
---------------------------------

Release 5.1 ignores a trigger that comes while ``sync_out`` is high. Every
pulse is then exactly ``SYNC_LENGTH`` core cycles long, and two pulses are at
least one core cycle (9 ns) apart. In release 5.0 a trigger during the pulse
restarted the count, so frames whose triggers came ``SYNC_LENGTH`` cycles
apart or closer held ``sync_out`` high, and the drives saw no edge until the
frames stopped.

With frames a steady P core cycles apart, one frame in
k = ceil((``SYNC_LENGTH`` + 1) / P) starts a pulse, and the pulses come every
k frames. To pulse on every frame, firmware keeps ``SYNC_LENGTH`` at least 70
cycles (630 ns) below P. The 70 cycles cover the variation of the trigger's
place against the frame's last beat (less than 600 ns) and the low cycle
between two pulses. Drives that latch on the falling edge must accept a low
time as short as one core cycle, which 5.0 could not give, or firmware must
keep the same distance.

Firmware that relied on 5.0's restart to stretch one pulse over a burst of
frames gets one pulse at the start of the burst, and then one for each frame
that comes after a pulse has fallen. Boards need no change.

Spare cells
-----------

The base layers hold spare cells for fixes in the metal and via layers
alone. They stand in clusters over the whole standard-cell area, the pad
strips included, each of one ``inv_1``, ``nand2_1``, ``nor2_1``,
``and2_1``, ``a21oi_1``, ``o21ai_1``, ``mux2_1``, ``xnor2_1``, ``buf_4``
and ``sdfrbpq_1`` with two ``tielo`` and one ``tiehi`` (the floorplan
document's Spare cells section gives the plan). Every spare input sits on a
tie of its own cluster and every output is open. The spare flops' clocks are
tied low and their resets high, and they are in no scan chain. A cell is
named ``spare_<cluster>_<kind>_0``, and its tie nets ``spare_<cluster>_lo_0``,
``spare_<cluster>_lo_1`` and ``spare_<cluster>_hi_0``.

``make spare-report`` reads the final DEF and the flow's list of spares
(``build/flow/spares.txt``). It checks that every spare is there, placed and
of its kind, that every input is on a spare tie and every output open, and
gives each kind's reach, and it then checks itself on damaged copies. The
tables below are written by ``make spare-report SPARE_TABLE=doc/spare_table.rst``
on the 64 KB chip's release build of 6.0 (run ``full16``, whose layout equals
``full15``'s), where the report passed and each of its 14 damaged copies
failed on its own item. The 32 KB chip's table is ``doc/spare_table_32k.rst``
(2,067 spares in 159 clusters, reaching 113.6 to 114.9 um, since the 32 KB
chip's 11 um channel rows hold no cluster).

.. include:: spare_table.rst

A metal-only fix follows these steps:

1. Pick the nearest spare of each kind that the fix needs from the cluster
   table, or by name from the DEF.
2. In the database, move each input that the fix uses from its tie net to
   the function net, and join the spare's output to the net it is to drive.
   A tie keeps its other loads; a tie left without loads stays in place.
3. For a spare flop, move ``CLK`` from its tie to the nearest ``clk_core``
   leaf buffer with fewer than eight sinks (Liberty's fanout limit), and
   ``RESET_B`` to its domain's reset net where it needs one. The leaf's
   load and the new flop's paths must then be timed again, since the tree
   was balanced without it.
4. Route by global route ``-start_incremental``, removing the wires of
   every net whose pins changed, then ``-end_incremental`` and detailed
   routing, so that only wires and vias change. Nothing is placed or moved.
5. Run the equivalence proof against the changed RTL, the spare report
   (whose used spares then show on function nets and must be taken out of
   the list) and sign-off.

Test
----

Every flop of the design is a scan flop on one of sixteen chains, each of one
clock; the spare flops are on none. The chain list, with each flop in shift
order, is written by the flow into ``build/flow/scan_chains.txt``. Each chain
starts at the flop of its clock nearest its scan-in pad and grows from there,
each chain of a clock taking the nearest free flop in turn. The table gives
the chains of the final netlist of run ``full13`` (commit e5728d0).

=====  ==============  =================  =================  ======
chain  clock           scan in            scan out           flops
=====  ==============  =================  =================  ======
0      ``clk_core``    ``p0_rx_data[1]``  ``p0_tx_data[6]``  649
1      ``clk_core``    ``p0_rx_data[4]``  ``p1_tx_data[2]``  649
2      ``clk_core``    ``p0_rx_data[3]``  ``p1_tx_data[5]``  649
3      ``clk_core``    ``p0_rx_data[5]``  ``p1_tx_data[1]``  649
4      ``clk_core``    ``p1_rx_data[0]``  ``p0_tx_data[5]``  649
5      ``clk_core``    ``p0_rx_data[7]``  ``p1_tx_data[0]``  649
6      ``clk_core``    ``p1_rx_data[1]``  ``p0_tx_data[7]``  649
7      ``clk_core``    ``p1_rx_data[4]``  ``p1_tx_data[7]``  649
8      ``clk_core``    ``p1_rx_data[5]``  ``p1_tx_data[6]``  649
9      ``clk_core``    ``p1_rx_data[6]``  ``p0_tx_data[2]``  649
10     ``p0_rx_clk``   ``p0_rx_data[2]``  ``p0_tx_data[3]``  439
11     ``p0_rx_clk``   ``p0_rx_data[6]``  ``p0_tx_data[0]``  440
12     ``p1_rx_clk``   ``p1_rx_data[2]``  ``p1_tx_data[3]``  403
13     ``p1_rx_clk``   ``p1_rx_data[7]``  ``p0_tx_data[1]``  404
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
               flops needs n edges of its clock, 649 for the longest.
=============  ===============================================================

``make signoff`` shifts a pattern through every chain of the final netlist
in simulation (``make scan-test`` with the final netlist), and 16 of 16
chains shifted in run ``full13`` (commit e5728d0). The SRAMs are not
scanned, and their BIST ports are tied off.
