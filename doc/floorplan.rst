Floorplan and power grid
========================

``gaspeite_esc`` is a square die with a ring of 96 pads. Inside the ring the
eight SRAM banks form a clockwise pinwheel about 120 um inside the core edge,
two banks a side, each with its pins facing the centre. The band between the
core edge and the banks holds the port logic, the centre holds the frame
pipeline, and each side leaves one channel into the centre between two pairs
of banks. Every size below follows from the floorplan settings
(``flow/gaspeite_esc/floorplan_settings.tcl``), which the floorplan, the power
grid and the floorplan check all read, so a change is made there alone.

Die and core
------------

The core is sized for a utilization of 52% counting cells and banks, which is
how the placer and sign-off count it. Until a full synthesis gives the figure,
the cells are taken as 0.65 mm2 (about 32,000 cells). Each bank measures
784.48 by 336.46 um in its LEF.

====================================  ==================================================
quantity                              value
====================================  ==================================================
cell area, planning figure            650,000 um2
bank area, 8 banks                    2,111,569 um2
core area needed at 52%               (650,000 + 2,111,569) / 0.52 = 5,310,710 um2
core side needed                      2,304.50 um
margin, die edge to core              70 seal + 70 bond pad + 180 pad + 36 ring gap = 356 um
die                                   ceil(2,304.50 + 2 x 356) = 3,017 by 3,017 um
core                                  (356.16, 359.10) to (2,660.64, 2,657.34) um
core size                             2,304.48 by 2,298.24 um, 5.296 mm2
utilization at the planning figure    52.1%
====================================  ==================================================

The core corners are rounded inwards to the 0.48 um site width in x and to the
3.78 um row height in y, both counted from the die corner, so the rows and the
Metal1 to Metal5 tracks (0.48 um in x, 0.42 um in y, from the die corner) line
up. The ring gap of 36 um holds the core ring (4 um offset, two 10 um rings
5 um apart) and 7 um of clearance to the pads.

When synthesis gives the cell area, only the planning figure changes. The die
then follows, and so do the pad pitch and every bank position.

Pad ring
--------

Each side holds 24 pads in a row 180 um deep whose outer edge lies 140 um
inside the die edge. The outer 70 um are left for the seal ring and the next
70 um for the bond pads. The row between the corner cells is 2,377 um long,
which gives a pitch of 99.04 um. A pad is 80 um wide and sits in the middle of
its slot, rounded to the 1 um pad site, so 19 or 20 um of I/O filler lies
between any two pads. That filler also keeps the supply pads off their
neighbours, which some of the kit's supply pads need. The corners hold
``sg13g2_Corner``, and fillers from ``sg13g2_Filler10000`` down to
``sg13g2_Filler200`` close each row.

A ``bondpad_70x70`` sits outside every pad, 5 um in from the pad's side and
70 um deep, against the pad's ``pad`` pin. The chip's ports, and the supply
nets ``VDD``, ``VSS``, ``IOVDD`` and ``IOVSS``, get their pins on these bond
pads. The bond pad is one stack of metal from Metal2 to TopMetal2. A signal
port has its pin on the stack's Metal5, because no signal net may reach above
the routing layers, while the supply pins stay on TopMetal2.

Pads are found by their signal: a signal pad is the pad on the port's net, and
a supply pad is ``u_pad_vdd_<side>``, ``u_pad_vss_<side>``,
``u_pad_iovdd_<side>`` or ``u_pad_iovss_<side>``. The order follows the Pads
table of the specification. Each port group has its clock pad in its middle,
and the core supply pads stand beside that clock, near the middle of each
side. The slots count from the lower coordinate: west and east from south to
north, north and south from west to east.

=====  =========================================================================
side   pads, slot 0 to slot 23
=====  =========================================================================
west   ``rst_n``, ``clk_core``, ``p0_rx_data[0:3]``, IOVSS, ``p0_rx_data[4:7]``, VSS,
       ``p0_rx_valid``, ``p0_rx_clk``, VDD, ``p0_rx_data[8:11]``, IOVDD, ``p0_rx_data[12:15]``
north  ``spi_cs_n``, ``spi_sclk``, ``spi_mosi``, ``spi_miso``, ``p1_rx_data[0:7]``, VSS,
       ``p1_rx_valid``, ``p1_rx_clk``, VDD, ``p1_rx_data[8:15]``
east   ``p1_tx_data[0:3]``, IOVSS, ``p1_tx_data[4:7]``, VSS, ``p1_tx_valid``, ``p1_tx_clk``,
       VDD, ``p1_tx_data[8:11]``, IOVDD, ``p1_tx_data[12:15]``, ``scan_en``, ``test_mode``
south  ``sync_out``, ``p0_tx_data[0:3]``, IOVSS, ``p0_tx_data[4:7]``, VSS, ``p0_tx_valid``,
       ``p0_tx_clk``, VDD, ``p0_tx_data[8:11]``, IOVDD, ``p0_tx_data[12:15]``, ``tx_ref_clk``
=====  =========================================================================

``tx_ref_clk`` takes the east end of the south side, next to the corner that
both transmit groups share, since the east group starts at the south end of
its side. The north side carries no I/O supply pads, as the Pads table
gives, and its inputs and one output draw their I/O supply through the ring.

The I/O cells join their ``iovdd``, ``iovss``, ``vdd`` and ``vss`` rails by
abutment, so each of these nets runs unbroken round the die inside the pads.

Top level
~~~~~~~~~

``gaspeite_esc`` holds the 82 signal pads, the 14 supply pads, ``esc_core`` as
``u_core`` and sixteen scan-out multiplexers. A signal pad is named after its
port, with the bit for a bus (``u_pad_p0_rx_data_3``). Pad supply pins are
left open in the RTL and joined by the layout's global connections, and the
supply pads carry ``keep`` so that synthesis leaves them. The multiplexers
``u_scan_mux_p0_tx_data_<n>`` and ``u_scan_mux_p1_tx_data_<n>`` drive
``p0_tx_data[7:0]`` and ``p1_tx_data[7:0]`` and select the chain end while
``test_mode`` is 1. Each is a ``sg13g2_mux2_1`` inside ``esc_scan_mux``, kept
by its attribute. The chain-end input is tied low in the RTL and rewired when
the chains are stitched. Scan in needs no logic, as the chains start at the
``p0_rx_data[7:0]`` and ``p1_rx_data[7:0]`` input pads.

Banks
-----

Bank N is ``u_core.u_bankN.u_sram.u_macro``. The ring of banks sits
120.96 um (32 rows) inside the core edge on every side, and the two banks of a
pair lie 20 um apart, so that their halos meet. What is left of the core side
after two inset bands, two banks, the pair gap and the short side of a turned
bank is the channel into the centre.

======================  ==================================================================
quantity                value
======================  ==================================================================
inset from core edge    (2,298.24 - 2 x 784.48 - 336.46 - 20) / 3, down to a row: 120.96 um
channel, north, south   2,304.48 - 2 x 120.96 - 2 x 784.48 - 20 - 336.46 = 137.14 um
channel, east, west     2,298.24 - 2 x 120.96 - 2 x 784.48 - 20 - 336.46 = 130.90 um
halo                    10 um on every side, no rows and a placement blockage
pair gap                20 um
======================  ==================================================================

Each pair starts at one end of its side and runs clockwise: north from the
west end, east from the north end, south from the east end, west from the
south end. The macro's pins lie along one long edge (the bottom in R0), so the
orientation that turns that edge to the centre follows from the side. The
turns are the rotations R0, R270, R180 and R90 rather than their mirror
images, since the control pins sit in the middle of the edge and data bit 0
and bit 63 at its ends, which makes both choices equal in wire length.
Turning the pin edge toward the logic that the macro talks to is the
orientation step of floorplan-guided mixed-size placement, as in Handling
Complexities in Modern Large-Scale Mixed-Size Placement.

====  =====  ======  ===================  ================  ==========
bank  side   orient  lower left (um)      outline (um)      pin edge
====  =====  ======  ===================  ================  ==========
0     north  R0      (477.12, 2199.92)    784.48 x 336.46   south
1     north  R0      (1281.60, 2199.92)   784.48 x 336.46   south
2     east   R270    (2203.22, 1751.90)   336.46 x 784.48   west
3     east   R270    (2203.22, 947.42)    336.46 x 784.48   west
4     south  R180    (1755.20, 480.06)    784.48 x 336.46   north
5     south  R180    (950.72, 480.06)     784.48 x 336.46   north
6     west   R90     (477.12, 480.06)     336.46 x 784.48   east
7     west   R90     (477.12, 1284.54)    336.46 x 784.48   east
====  =====  ======  ===================  ================  ==========

Placement regions
-----------------

Three kinds of region keep cells where the timing wants them. A cell of a
region must lie inside it, and the placer keeps every other cell out of it.

=================  ==============================================  ===========================================
region             box                                             cells
=================  ==============================================  ===========================================
``pads_<side>``    20 um deep along the core edge                  capture and launch flops of the side's pads,
                                                                   with the scan-out multiplexers
``port_<side>``    from 20 um to 110.96 um inside the core edge    west ``u_core.u_rx0``, north ``u_core.u_rx1``
                                                                   and ``u_core.u_spi``, east ``u_core.u_tx1``,
                                                                   south ``u_core.u_tx0``
``bank<N>``        40 um deep, beyond the halo on the pin edge     ``u_core.u_bankN`` and its read-data register
=================  ==============================================  ===========================================

The four boxes of one kind do not overlap: each side's strip stops short of
the corner that the next side clockwise takes. The band ends 10 um before the
banks, at their halo.

Synthesis names registers after their unit but not the gates between them, so
the regions also take cells by connection. A pad strip takes the flops within
one gate of the pad's core pin, on nets of up to eight loads, which leaves out
clocks, resets and the test pins. A port band takes the unit's named cells and
then every gate whose outputs feed only cells already taken. A bank strip takes
the unit's named cells and the flops within one gate of the bank's outputs.
The request registers stay outside the strips, at the crossbar, so that the
wire to the bank covers hold.

Routing
-------

Signals route on Metal1 to Metal5. TopMetal1 and TopMetal2 carry only the
supply. The tracks on Metal1 to Metal5 run at 0.48 um in x and 0.42 um in y,
TopMetal1 at 3.28 um and TopMetal2 at 4 um.

Clock trees
-----------

Each of the five clocks has one tree, built after placement from its pad. The
149 clock gates of the RTL sit in the trees as ordinary sinks of the level
above them and get their own subtrees. A bank clock behind its gate has the
macro as its only sink and gets one ``sg13g2_buf_4``. The kit's fanout limit
of 8 binds clock nets too, so every cell of a tree drives at most eight pins.
Clock nets route on Metal3 to Metal5.

=========================  ================================  ================================
setting                    release 1.x                       release 2.0
=========================  ================================  ================================
tree cells                 ``sg13g2_buf_8``, ``buf_16``      ``sg13g2_buf_2``, ``buf_4``,
                                                             ``buf_8``, ``buf_16``, sized by load
root cell                  ``sg13g2_buf_16``                 ``sg13g2_buf_16``
sinks per leaf             at most 8                         at most 8
leaf cluster diameter      60 um                             120 um
distance between cells     up to 1,000 um                    up to 1,000 um
skew limit                 150 ps                            150 ps
hold repair margin         50 ps over the constraints at     as in 1.x
                           registers, 100 ps at the bank
                           clock pins
=========================  ================================  ================================

The banks ask for about 1.0 ns of hold at their data, mask and address pins
at the slow corner and 0.39 ns at the fast corner, in the kit's Liberty.

Power of the trees
~~~~~~~~~~~~~~~~~~

The power figure is sign-off's, on the sustained workload in the function
mode at the typical corner. ``make power-split`` divides a sign-off run's
power by group. A cell's own power is what it draws inside (its internal
power), and its driven power charges the wire and pins of the net that it
drives. Run ``base2`` is release 1.1's RTL through the unchanged flow of
release 1.x, and it is the baseline of release 2.0:

==========================  ======  ==========  ===========  =========
group (run ``base2``)       cells   own mW      driven mW    total mW
==========================  ======  ==========  ===========  =========
tree root and trunk            116       0.701        0.838      1.538
tree middle                    674       1.660        1.804      3.465
tree leaves                  2,779       6.371        2.761      9.133
clock gates                    149       0.230        0.021      0.251
flops                        8,514      15.034        0.430     15.470
combinational logic         27,537       0.321        0.769      1.093
hold buffers                 4,263       0.310        0.071      0.382
repair buffers              10,408       0.107        0.704      0.813
SRAMs                            8       0.758        0.002      0.766
pads, board loads               96          0        48.191     48.191
pads, pad cells                 96      21.854            0     21.854
total                                                          102.957
==========================  ======  ==========  ===========  =========

The trees and gates take 14.39 mW, of which ``clk_core`` takes 11.51. Leaves
are tree cells that drive a flop, gate or macro clock pin, root and trunk are
the other cells with at least 64 sinks below them, and the middle is the
rest. Leakage adds 0.02 mW in all and is counted in the totals.

The leaves cost the most. Every tree cell was a ``buf_8`` or ``buf_16``, and
a 60 um cluster held 3.2 flops on average (49 of 2,771 leaves drove eight),
so each flop paid for about a third of a ``buf_8``. In the kit's typical
Liberty, one edge costs a ``buf_8`` about 0.038 pJ inside, a ``buf_4`` 0.019
pJ and a ``buf_2`` 0.010 pJ (at 0.1 ns input slew), and their inputs load the
level above with 8.6, 3.7 and 2.6 fF. At 100 MHz and two edges a cycle, a
``buf_8`` leaf on an ungated clock draws 7.6 uW inside plus 1.2 uW for its
input pin, against 2.0 plus 0.4 uW for a ``buf_2``. Only a quarter of the
leaves switch at that rate. ``make power-split`` sorts the leaves by the rate
of their output on the workload:

=======================  =====================  =====================
leaves                   ``base2``              ``c1``
=======================  =====================  =====================
at the clock's full      695, 7.54 mW           527, 4.72 mW
rate
behind a gate or idle    2,084, 1.60 mW         1,262, 0.88 mW
=======================  =====================  =====================

A gated leaf passes only the edges that its gate lets through, 0.3% to 66%
of its clock's edges on the workload, so the plan is judged on the leaves at
the full rate.

Plan
~~~~

The power comes from the implementation alone: the RTL, the gates and the
flops stay as they are. The changes below were tried on the tree stage of
``base2``'s placement and judged with ``make power-estimate``, which applies
a sign-off run's workload activity to the placed design. The trials took the
activity of release 1.1's run ``eco6``, whose registers, gates and pads carry
the same names. The estimate reads high against sign-off: by 0.53 mW on the
routed layout of release 1.1, and by 1.08 mW at the tree stage of ``base2``,
which still lacks the later hold buffers and routed wires. The savings are
read as differences.

====================================  ===========  ============  ===================================
change                                tree mW      chip mW       cells
====================================  ===========  ============  ===================================
none (``base2``, tree stage)          15.17        104.04        2,779 leaves, 790 others
``buf_2`` and ``buf_4`` allowed,      11.11        99.82         2,865 leaves (1,815 ``buf_2``,
sized by load                         (-4.06)      (-4.22)       160 ``buf_4``), 833 others
and clusters of up to 120 um          10.30        98.96         1,789 leaves (384 ``buf_2``,
                                      (-0.81)      (-0.86)       707 ``buf_4``), 641 others
====================================  ===========  ============  ===================================

From sign-off's 14.39 and 102.96 mW for ``base2``, the two changes should
give about 9.5 mW for the trees and 98.1 mW for the chip, against the
release 2.0 limits of 11.0 and 99.0 mW. Most of the saving is inside the
leaves (buf_8 to buf_2 or buf_4, and a third fewer of them) and in the
middle levels, which drive fewer and smaller leaf inputs. The flops' own
power fell by 0.1 to 0.2 mW in every trial, so the slower leaf edges cost
the flops nothing measurable.

Other changes were tried and not taken. A slew aim of 150 ps at the flops
took the ``clk_core`` latency from 2.6 to 3.2 ns and left scan-in hold
failing after repair, with 60 um clusters (99.75 mW, hold -0.145 ns) and with
120 um (98.18 mW, -0.126 ns). A skew limit of 250 ps saved 0.8 mW more with
120 um clusters (98.14 mW, 9.41 mW in the trees), but hold missed by 23 ps
after the tree stage, the latency at ``clk_core``'s registers rose to 2.85 to
3.04 ns, and once routed the trial signed off at +0.014 ns of setup and
+0.062 ns of hold, below release 1.1's +0.042 and +0.095 ns. Clusters
of 150 um (99.29 mW) added skew and saved less than 120 um. The clock gates
stay where placement put them and are not copied: they take 0.25 mW together,
and the subtrees behind them toggle only when their groups load.

The tree's latency limits the function mode's worst path. Each scan-in pin
feeds the head of its chain, and the shift mode's input delay of 0 ns makes
that flop's hold binding, so hold repair delays the path by about the chain
head's clock insertion at the fast corner. In the function mode the same path
is bounded to 10 ns after the receive budget of 5.2 ns, and the delay cells
that hold needs cost 2.7 times as much at the slow corner, against 2.3 for
the tree. In ``base2`` it is ``p0_rx_data[1]`` to the ``SCD`` pin of
``u_core.u_rx0.u_buffer.read_data[8]`` at +0.043 ns. A tree with more latency
at the chain heads costs this path directly, so the plan keeps the leaves'
slew aim and the trunk's cells. The chosen tree still added about 0.1 ns at
the slow corner (mean ``clk_core`` arrival 2.518 to 2.628 ns), which the
repair absorbed.

Result
~~~~~~

Run ``c1`` built the plan, and the release build repeats its layout. Leaves
now hold 4.9 flops on average and 364 of 1,781 drive eight. 698 leaves are
still ``buf_8`` or ``buf_16``, where the load or the slew aim asks for them,
and the ``clk_core`` trunk holds one ``buf_2`` and one ``buf_4`` among its
cells. Timing margins of the trees are from sign-off, except the gate and
bank rows, which ``make tree-margins`` reads with the flow's own
extraction:

======================================  ==============  ==============
figure                                  ``base2``       ``c1``
======================================  ==============  ==============
trees and gates, mW                     14.39           9.60
chip, mW                                102.96          98.02
tree cells                              3,569           2,430
``clk_core`` mean arrival, slow, ns     2.518           2.628
clock skew, ns                          0.288           0.317
clock slew at the flops, typical, ps    36.0            70.8
gate enable setup, slow, ns             2.786           2.492
bank pin hold, fast, ns                 0.100           0.116
bank pins under 0.15 ns of hold, fast   146 of 1,104    233 of 1,104
worst setup, function mode, slow, ns    +0.043          +0.050
worst hold, fast, ns                    +0.087          +0.102
======================================  ==============  ==============

The worst setup path of ``c1`` runs from ``p1_rx_data[3]`` to the ``SCD`` pin
of ``u_core.u_regs.counters[34]``. Its margin is thinner than the flow
shows. The flow's extraction reads it at +0.137 ns against sign-off's +0.050,
since sign-off times the slow corner with 12% more capacitance, and the
post-route repair's setup margin of 0.1 ns covers a gap of only about 60 ps.
The chain heads also keep 0.16 to 0.21 ns more shift-mode hold slack at the
fast corner than the repair's 0.05 ns, because a ``dlygate4sd3_1`` step is
0.24 ns there and 0.64 ns at the slow corner. A larger post-route setup
margin (0.15 ns) was tried on the same layout and made the path worse
(+0.028 ns at sign-off, with 817 more hold buffers), so it was not taken.

Power grid
----------

The core has one supply, ``VDD`` and ``VSS`` at 1.2 V, which also feeds the
banks' ``VDD!`` and ``VDDARRAY!`` and the pads' core rails. ``IOVDD`` and
``IOVSS`` stay in the pad ring.

====================  =========  ===============================  =========================================
part                  layer      size                             placed
====================  =========  ===============================  =========================================
core ring             TopMetal1  10 um, 5 um apart                west and east sides, 4 um off the core
core ring             TopMetal2  10 um, 5 um apart                north and south sides, VSS inner, VDD outer
rails                 Metal1     0.44 um                          on every row edge
core straps           TopMetal1  4 um, pitch 60 um a pair         offset 20 um from the core edge, north-south
core straps           TopMetal2  4 um, pitch 60 um a pair         offset 20 um from the core edge, east-west
north, south banks    Metal5     4 um, pitch 40 um a pair         across the Metal4 stripes
east, west banks      TopMetal1  4 um, pitch 40 um a pair         across the Metal4 stripes, stacked to Metal4
pad stubs             TopMetal2  up to 30 um wide                 VDD, ring to pad pin
pad stubs             TopMetal1  up to 30 um wide                 VSS on the north and south sides
====================  =========  ===============================  =========================================

The rails join the TopMetal1 straps through stacked vias, and the two top
metals join where they cross.

A bank's ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins are upright Metal4 stripes
2.81 um wide in the macro's own frame. ``VSS!`` runs the full height,
``VDDARRAY!`` covers the array from 45.5 um up, and ``VDD!`` mostly covers only
the 38.8 um supply band along the pin edge. On the north and south banks
Metal5 straps cross the stripes. The east and west banks lie turned, so their
stripes run east-west, parallel to Metal5, and TopMetal1 straps cross them
instead, with vias stacked down to Metal4. In both cases the bank's straps lie
with VSS centred 10 um and VDD 30 um from the outline's lower or left edge,
repeating every 40 um. That puts a VDD strap 28 to 32 um from either long edge,
inside the supply band whichever way the bank is turned, and every stripe of
all three pins meets a strap. Metal5 straps join the core's TopMetal1 straps
above them, and the banks' TopMetal1 straps join the core's TopMetal2 straps.

The grid generator joins the ring to the pads of the west and east sides,
but not to the VDD pads, whose TopMetal2 is blocked over their rails. Each core
supply pad that has no join of its own gets a stub. A VDD stub runs on
TopMetal2 from the outer ring onto the pad's TopMetal2 ``vdd`` pin. On the
north and south sides a VSS stub runs on TopMetal1 from the pad's ``vss`` rail
under the outer VDD ring to the inner VSS ring. Each stub is up to 30 um wide
and keeps 5 um from the other net.

IR drop
~~~~~~~

The budget is 3% of 1.2 V, 36 mV, for each of ``VDD`` and ``VSS``, measured
from the supply pads' bond pads.

========================================  ==============================
element                                   resistance
========================================  ==============================
core ring, TopMetal2 (0.0145 ohm/sq)      1.45 mohm/um
core ring, TopMetal1 (0.021 ohm/sq)       2.10 mohm/um
strap mesh, one net, TopMetal1            0.32 ohm/sq
strap mesh, one net, TopMetal2            0.22 ohm/sq
rail, Metal1 0.44 um (0.135 ohm/sq)       0.31 ohm/um, fed every 60 um
via stack, rail to TopMetal1 strap        about 9 ohm (10 cuts a level)
bank strap, Metal5 4 um (0.103 ohm/sq)    26 mohm/um
========================================  ==============================

Most of the drop builds up in the rails and the via stacks under dense
clusters of flops, where each stack feeds 60 um of rail. On a placed stand-in
netlist of 37,700 cells with the eight banks, every signal toggling at 20% of
its clock, the typical corner drew 176 mW (36 mW of it in the pads). The grid
analysis gave a worst drop of 10.8 mV on ``VDD`` (0.90%), beside bank 2, and
7.3 mV on ``VSS`` (0.61%), in the centre. A grid with straps 6 um wide at a
100 um pitch dropped 29 mV under the same activity, since a port band 111 um
deep then held a single VDD strap. The drop scales with the current, so the
grid holds 3% up to about three times that load.

Seal ring and fill
------------------

The GDS of the database is completed in its top cell by a seal ring and by
fill, and neither is in the database. The seal ring is the kit's ``sealring``
PCell, drawn by the kit's ``sealring.py`` at the size of the die. Its metal
lies from 25 um to 36.4 um inside the die edge, in the outer part of the
70 um seal band, and its ``EdgeSeal`` boundary covers the whole die, which is
the area that the density rules divide by.

Fill is drawn only inside the seal ring's innermost hole and at least 6 um
from every ring shape; the merged ring has a second hole, a slot between its
outer and inner rings, which takes no fill. Every layer
is filled in tiles of about 100 um, eight at a time, on a grid that starts at
the die corner so that the tiles meet without seams. A later level of a layer
takes only the space that the earlier levels left.

==================  ===================================================  ===================================
layers              shapes                                               kept from
==================  ===================================================  ===================================
Activ, GatPoly      3.8 um Activ squares at 5 um pitch, each crossed     cell outlines by 1.2 um, NWell and
                    by a 4.2 by 2 um GatPoly bar                         pSD by 1.1 um
Metal1 to Metal4    3 um squares, then 4 by 1 um bars along the          drawn metal by 0.45 um, pads, bond
                    routing direction, then 1 um squares, 0.45 um apart  pads and banks
Metal5              as Metal1 to Metal4, with the 3 um squares 1.5 um    drawn metal by 0.45 um, pads and
                    apart                                                bond pads
TopMetal1, 2        5 um squares, 3 um apart                             drawn metal by 3.5 um, pads and
                                                                         bond pads
==================  ===================================================  ===================================

Front-end fill stays outside every cell, because the cells' own Activ and
GatPoly may not be covered, and the cells draw NWell up to 0.62 um beyond
their outline. It therefore lies only in the seal band, between the bond pads,
in the ring gap and in the bank halos. The Metal5 fill also covers the banks,
which use no Metal5, so its large squares are spaced wider than on the other
layers to keep its global density under 60%.

The density rules of the kit and the figures of the filled chip, with the
lowest and highest 800 um window. They were measured on the GDS filled by the
script of commit 02511fe; the later change, which keeps fill out of the gaps
between the seal ring's concentric rings, removes only fill within 37 um of
the die edge, and the figures were not measured again:

===========  ============  ==========  ==========  ================  ================
layer        global limit  window      global      lowest window     highest window
===========  ============  ==========  ==========  ================  ================
Activ        35 to 55%     25 to 65%   37.7%       32.5%             45.3%
GatPoly      15% or more               18.0%
Metal1       35 to 60%     25 to 75%   42.0%       35.8%             51.3%
Metal2       35 to 60%     25 to 75%   38.4%       27.5%             42.7%
Metal3       35 to 60%     25 to 75%   52.9%       30.6%             67.0%
Metal4       35 to 60%     25 to 75%   55.2%       30.5%             67.7%
Metal5       35 to 60%     25 to 75%   52.1%       34.8%             59.3%
TopMetal1    25 to 70%                 44.0%
TopMetal2    25 to 70%                 39.6%
===========  ============  ==========  ==========  ================  ================

Metal2 is the closest to its limits. Its routing covers only about 15% of the
logic, and the fill reaches the channels between the upright wires through
its bars. The stream, the seal ring and the fill take about two minutes
together.

Floorplan check
---------------

The floorplan check reads a placed DEF together with the floorplan settings
and fails on any of these misses. It runs in OpenROAD with the DEF named by
``FLOORPLAN_DEF``, as ``openroad -no_init -exit
tests/floorplan/check_floorplan.tcl``, and ends with a count of passed and
failed items.

=========================================  ====================================================================
check                                      holds
=========================================  ====================================================================
die                                        square, 0 to ``die_size``, core box as derived
utilization                                cells and banks over the core within 5 points of 52%
banks                                      eight, named as planned, inside the core, at the planned corner and
                                           orientation, fixed, signal pins on the edge facing the centre,
                                           halo of 10 um on every side
keep-outs                                  no row and no standard cell within a bank's halo
regions                                    every region as planned, each holding cells, every member inside
pads                                       each in its side's row, 140 um from the die edge, centre within 1 um
                                           of its slot
pad ring                                   four corners, rows closed from end to end without gap or overlap,
                                           one bond pad for each of the 96 pads
pad supplies                               every ``iovdd``, ``iovss``, ``vdd`` and ``vss`` pin on its net
routing                                    signal layers Metal1 to Metal5 with tracks, no signal wire above
core supply                                rings on both top metals for each net, each core supply pad reached
                                           by its net's wire, ``VDD`` and ``VSS`` grids connected
bank supply                                every Metal4 stripe of every bank's three supply pins touched by a
                                           via of its net
=========================================  ====================================================================

``tests/floorplan/check_fails.sh`` runs the check on a good DEF and on damaged
copies of it (a bank turned, a bank moved off its straps, two pads swapped, a
capture flop moved away, a gap in a pad row, a halo removed, a die one micron
wider), each of which must fail on the item named.
