Floorplan and power grid
========================

``gaspeite_esc`` is a square die with a ring of 96 pads. Inside the ring the
eight SRAM banks form a clockwise pinwheel, two banks a side, each with its
pins facing the centre. Release 3.0 puts the chip on a die of 2,738 um, the
largest square within 7.5 mm2, against 3,077 um in releases 1.x and 2.0. The
pinwheel keeps its shape and its centre, and loses the band between the core
edge and the banks, which held the port logic. The port logic therefore moves
into the square inside the ring, where the placer puts it, and only the
capture and launch flops stay in strips along the pads. Every size below
follows from
the floorplan settings (``flow/gaspeite_esc/floorplan_settings.tcl``), which
the floorplan, the power grid and the floorplan check all read, so a change is
made there alone.

Die and core
------------

The die is the largest square on the 1 um pad grid whose area is within the
die goal of 7,500,000 um2. The core then follows from the same margin as
before, and the utilization follows from the core.

====================================  ==========================================  ==========================
quantity                              release 3.0                                 releases 1.x, 2.0
====================================  ==========================================  ==========================
die                                   floor(sqrt(7,500,000)) = 2,738 um,          3,077 um, sized for 52%
                                      7,496,644 um2                               utilization
margin, die edge to core              70 seal + 70 bond pad + 180 pad +           as 3.0
                                      36 ring gap = 356 um
core                                  (356.16, 359.10) to (2,381.76, 2,381.40)    (356.16, 359.10) to
                                                                                  (2,720.64, 2,717.82)
core size                             2,025.60 by 2,022.30 um, 4.096 mm2          2,364.48 by 2,358.72 um,
                                                                                  5.577 mm2
cell area at synthesis                795,055 um2                                 as 3.0
bank area, 8 banks                    2,111,569 um2                               as 3.0
utilization at synthesis              (795,055 + 2,111,569) / 4,096,371 = 71.0%   52.1%
area outside the banks and halos      1,802,252 um2                               3,283,064 um2
====================================  ==========================================  ==========================

The core corners are rounded inwards to the 0.48 um site width in x and to the
3.78 um row height in y, both counted from the die corner, so the rows and the
Metal1 to Metal5 tracks (0.48 um in x, 0.42 um in y, from the die corner) line
up. The ring gap of 36 um holds the core ring (4 um offset, two 10 um rings
5 um apart) and 7 um of clearance to the pads.

The cells take 44% of the core outside the banks and their halos at
synthesis, and 52.9% at the end of the flow with the clock trees and the
repair and hold buffers (953,874 um2, run ``d1``). The requirements' starting
utilization of 52% sized the die of releases 1.x and 2.0. Release 3.0 takes
its die from the area goal instead, so the plan's utilization is 71.0%,
counting the banks, and the floorplan check holds the placement to that. The limit is the shape, not the area: the banks' pinwheel is as wide
as before, and the 339 um that the die loses come out of the band between the
pads and the banks.

Pad ring
--------

Each side holds 24 pads in a row 180 um deep whose outer edge lies 140 um
inside the die edge. The outer 70 um are left for the seal ring and the next
70 um for the bond pads. The row between the corner cells is 2,098 um long,
which gives a pitch of 87.42 um (101.54 um on the 3,077 um die). A pad is
80 um wide and sits in the middle of its slot, rounded to the 1 um pad site,
so 7 or 8 um of I/O filler lies between any two pads. The bond pads'
openings are then 21.3 um apart. No rule of the kit's DRC decks or I/O
documents asks for space between pads beyond abutment. Some of the kit's
supply pads still break its rules where they abut another pad, which sign-off
would not see, since it reads no cut inside a pad, so a filler stays between
every two pads. The pad rules of the kit's extra deck are not run at sign-off.
With the pads abutted the ring would need a die of
2 x (140 + 180) + 24 x 80 = 2,560 um. The corners hold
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

Bank N is ``u_core.u_bankN.u_sram.u_macro``. The macro's 350 signal pins lie
along one long edge (the bottom in R0) on Metal2, and the banks block Metal1
to Metal4, so every pin edge must face open core. With two banks a side that
means a pinwheel: each pair starts at one end of its side and runs clockwise,
north from the west end, east from the north end, south from the east end,
west from the south end. Along each axis the core then holds two insets from
the core edge, the pair (2 x 784.48 + 20 um), the short side of a turned bank
(336.46 um) and one channel. The insets and the channel share what is left:

======================  ==================================================  ==========================
quantity                release 3.0                                         release 2.0
======================  ==================================================  ==========================
inset from core edge    (2,022.30 - 1,925.42) / 3, down to a row: 30.24 um  143.64 um (38 rows)
                        (8 rows)
channel, north, south   2,025.60 - 60.48 - 1,925.42 = 39.70 um              151.78 um
channel, east, west     2,022.30 - 60.48 - 1,925.42 = 36.40 um              146.02 um
band, core edge to      30.24 - 10 = 20.24 um                               133.64 um
bank halo
square inside the ring  1,292.20 by 1,288.90 um between the pin edges       1,404.28 by 1,398.52 um
halo                    10 um on every side, no rows and a placement        as 3.0
                        blockage
pair gap                20 um                                               as 3.0
======================  ==================================================  ==========================

The square inside the ring is the pair, plus the channel, less the short side
of a bank, so it hardly depends on the die. The die's 339 um come out of the
insets and the channels. The banks could not stand closer together: any
arrangement with every pin edge open to the centre needs one long edge of
core per bank, and two per side is the most that fits, since three banks
(2,353 um) are longer than the core.

Each pair's first bank reaches past the square by the short side of a turned
bank, over the channel of the side before it. There its pin edge faces the end
of the neighbouring bank across that channel. The macro puts 88 of its 207
functional pins, and 60 of its 143 test pins, into each end's 336 um, so 88
wires of each such bank turn along a channel into the square. The channels
therefore carry these wires and the pad wires of their side, but no frame
data.

The turns are the rotations R0, R270, R180 and R90 rather than their mirror
images, since the control pins sit in the middle of the edge and data bit 0
and bit 63 at its ends, which makes both choices equal in wire length.
Turning the pin edge toward the logic that the macro talks to is the
orientation step of floorplan-guided mixed-size placement, as in Handling
Complexities in Modern Large-Scale Mixed-Size Placement.

====  =====  ======  ===================  ================  ==========
bank  side   orient  lower left (um)      outline (um)      pin edge
====  =====  ======  ===================  ================  ==========
0     north  R0      (386.40, 2014.70)    784.48 x 336.46   south
1     north  R0      (1190.88, 2014.70)   784.48 x 336.46   south
2     east   R270    (2015.06, 1566.68)   336.46 x 784.48   west
3     east   R270    (2015.06, 762.20)    336.46 x 784.48   west
4     south  R180    (1567.04, 389.34)    784.48 x 336.46   north
5     south  R180    (762.56, 389.34)     784.48 x 336.46   north
6     west   R90     (386.40, 389.34)     336.46 x 784.48   east
7     west   R90     (386.40, 1193.82)    336.46 x 784.48   east
====  =====  ======  ===================  ================  ==========

Placement regions
-----------------

Two kinds of region keep cells where the timing wants them. A cell of a
region must lie inside it, and the placer keeps every other cell out of it.

=================  ==============================================  ===========================================
region             box                                             cells
=================  ==============================================  ===========================================
``pads_<side>``    20 um deep along the core edge                  capture and launch flops of the side's pads,
                                                                   with the scan-out multiplexers
``bank<N>``        40 um deep, beyond the halo on the pin edge,    ``u_core.u_bankN`` and its read-data register
                   within the square inside the ring
=================  ==============================================  ===========================================

The port budgets bind only the capture and launch flops, which stay in the
strips along their side's pads. A strip runs the whole side, so it keeps a
flop at the core edge but not beside its own pad. The farthest, the capture
flop of ``p0_rx_data[15]`` on the west side, lies 1,422 um (Manhattan) from
its pad's centre after placement in run ``d1``, against 855 um at most in
release 2.0 (``p1_rx_data[15]``). The port report shows the budgets still met
(Integration notes, Ports). The rest of each port runs on its own clock, and in
release 2.0 its paths kept more than 7 ns of their 16 ns period. Release 2.0
fenced each port into the band behind its pads. At 3.0 that band is only
20.24 um deep, and the port logic (51,000 to 78,000 um2 a port) must move into
the square. Two plans were judged at placement and global route and then
through to sign-off's timing (run record r15): each port fenced into a box of
360 by 360 um in the corner of the square where its side's channel enters, and
the ports left to the placer. The placer's plan was taken:

================================  ====================  =====================
figure (r15, same flow)           ports in corner       ports left to the
                                  boxes (``fpA3``)      placer (``fpB3``)
================================  ====================  =====================
wire length after placement       3.95 m                3.56 m
setup, function, slow             +0.302 ns             +0.593 ns
hold, fast                        +0.049 ns             +0.103 ns
power                             97.01 mW              96.39 mW
clock power                       8.57 mW               8.11 mW
================================  ====================  =====================

Left to itself the placer puts each port next to the logic that it feeds
rather than beside its pads: the west receive port lies along the south of the
square, beside the parser, and the south transmit port in the north-east,
beside the return path. Only the wires from a port to its pad flops then run
far, one for each bit, at 62.5 MHz.

The bank strips stay inside the square. The channels are narrower than a
strip, so a full strip of a pair's first bank would reach over the channel
into the next bank's halo, and at each inner corner two strips would overlap.
The strips of the north and south banks are therefore cut to the square's
width, and those of the east and west banks to its height less the north and
south strips.

The boxes of one kind do not overlap, and no box overlaps one of another kind.
The pad strips follow the core edge, each stopping short of the corner that
the next side clockwise takes, and end 0.24 um before the bank halos. The strip
must stay 20 um deep: on the west and east sides it is a column of rows, and a
scan flop is 16.8 to 18.24 um wide. A strip of three rows (11.34 um), which
would have widened every channel by 15 um, failed legalization (run record
r15, ``fpC``).

Synthesis names registers after their unit but not the gates between them, so
the regions also take cells by connection. A pad strip takes the flops within
one gate of the pad's core pin, on nets of up to eight loads, which leaves out
clocks, resets and the test pins. A bank strip takes
the unit's named cells and the flops within one gate of the bank's outputs.
The request registers stay outside the strips, at the crossbar, so that the
wire to the bank covers hold.

Spare cells
-----------

Release 5.0 leaves spare cells in the base layers, so that a late function
fix can be made in the metal and via layers alone. A fix wires spare gates
and flops into the logic near the fault, and it needs the right kinds close
by: a wire of 100 um costs about 0.1 ns at the slow corner behind an
``inv_1``.

Mix
~~~

The mix follows the logic of the units where a fix is likeliest, counted in
run ``full12``:

================  ======  =====================================================
unit              cells   largest kinds
================  ======  =====================================================
``u_parser``      1,295   ``sdfrbpq`` 389, ``a22oi`` 166, ``inv`` 142, ``o21ai`` 119,
                          ``nand2`` 109, ``nor2`` 64, ``a21oi`` 51, ``xnor2`` 39
``u_regs``        2,892   ``sdfrbpq`` 1,073, ``a22oi`` 574, ``nor2`` 152, ``o21ai`` 151,
                          ``nand2`` 143, ``inv`` 141
``u_rewrite``     1,235   ``a22oi`` 275, ``sdfrbpq`` 131, ``xnor2`` 130, ``inv`` 122,
                          ``nand2`` 115, ``o21ai`` 88, ``xor2`` 59
``u_windows``     6,211   ``sdfrbpq`` 793, ``a21oi`` 666, ``inv`` 608, ``a22oi`` 603,
                          ``o21ai`` 590, ``nand2`` 542, ``nor2`` 436, ``xnor2`` 293
``u_xbar``        15,310  ``a22oi`` 3,573, ``o21ai`` 2,013, ``sdfrbpq`` 1,766,
                          ``nand3`` 1,629, ``nand2`` 1,470, ``inv`` 1,408
================  ======  =====================================================

A fix in the parser or the registers is mostly a changed condition (a
NAND, NOR or AND-OR term), a changed polarity (an inverter) or a missing
state bit (a flop). The rewrite's CRC and the window compare add
exclusive-OR terms and multiplexers. The crossbar's datapath is wide and
regular and the least likely to need a fix. Every cluster therefore holds
one cell of each of ten kinds, with three tie cells:

======  ==================  =========================================
kind    cell                inputs tied
======  ==================  =========================================
flop    ``sdfrbpq_1``       ``D``, ``SCD``, ``SCE``, ``CLK`` low;
                            ``RESET_B`` high
mux2    ``mux2_1``          low
xnor2   ``xnor2_1``         low
buf4    ``buf_4``           low
inv     ``inv_1``           low
nand2   ``nand2_1``         high
nor2    ``nor2_1``          low
and2    ``and2_1``          high
aoi21   ``a21oi_1``         low
oai21   ``o21ai_1``         high
ties    2 ``tielo``,        16 inputs low and 8 high, at most 8 loads a
        1 ``tiehi``         tie, within the Liberty fanout limit
======  ==================  =========================================

The flop is the design's own scan flop with reset, so that a new state bit
resets like its neighbours. ``buf_4`` re-drives a long ECO wire. The
cluster's 13 cells take three rows, 17.76 um wide (a flop and two sites):
the flop, then ``mux2``, ``xnor2``, ``buf4``, ``inv``, ``nand2``, ``nor2``,
then ``and2``, ``aoi21``, ``oai21`` and the tie cells. Its cells take
180 um2 in a box of 201 um2.

Placement
~~~~~~~~~

The spares must reach every part of the rows, the pad strips and channels
included, because a port fix lands next to the capture flops. A kind within
100 um of every row point needs a node of a triangular grid of at most
173 um. The plan takes 170 um, whose farthest point is 98 um from a node.
The pad strips lie 356 um from the square inside the banks, so they get
their own clusters, one every 190 um (at most 190 / 2 = 95 um along a
20 um strip). The clusters are placed in this order:

* along each pad strip, clockwise from the south-west corner, 10 um inside
  the core edge: 44 clusters;
* the grid of 170 um over the core, each node moved to the nearest row
  point if one lies within 57 um (a third of the pitch), and dropped where
  a cluster already stands within 85 um: 85 clusters;
* a second grid, offset to the centres of the first grid's triangles, over
  the spread (10th to 90th percentile of x and y) of ``u_parser``,
  ``u_regs``, ``u_rewrite`` and ``u_windows`` after global placement,
  which doubles the density there: 13 clusters;
* a cluster at each row point that still lies more than 100 um from every
  cluster centre, farthest first, sampled every 20 um along every row: 4
  clusters.

A cluster goes to the nearest three rows that are free for its width, on
the site grid, and its cells are fixed there (``FIXED`` in the DEF). A
cluster inside a placement region joins that region's group, so that the
region's members keep their box. The stage runs after global placement
and scan stitching, so the placement of the logic is the same as without
spares up to that point, and detailed placement legalizes the logic around
the fixed clusters.

On the global placement of ``full12`` the stage (``flow/lib/spares.tcl``,
settings in ``flow/gaspeite_esc/spares.tcl``, trial run ``sp1``, repeated
as ``run2`` once the flops' clock pins were tied) placed 146 clusters and
1,898 cells: 1,460 function cells and 438 tie cells, 3.6% of
the 52,801 placed standard cells of ``full12``, and 26,220 um2 of cells (2.7%
of its cell area). Measured from every row point every 5 um, the farthest point
from a spare of each kind is 97.1 um (``and2``) to 107.2 um (``nor2``),
and from a cluster centre 101.0 um, at the west edge of the square
(733, 1,125 um), where the grid's nodes fall into bank 7. The fill-in step
measures to cluster centres, and a cell lies up to 9 um from its centre, so
five kinds reach 101 to 107 um. Half of all row points lie within 54 um of
every kind.

A count near 1,000 cells, with a spare of each kind within about 100 um,
would fit a compact core. This one is not compact: the pad strips alone
are 8,100 um long and 20 um deep, so they take 44 clusters of their own, and the grid over the square loses
coverage to the banks at its edges. Fewer cells would leave the strips or
the square's edges 200 um or more from some kinds.

Connection
~~~~~~~~~~

Every spare input sits on a tie cell of its own cluster, never on a rail,
so that a fix cuts only the tie's wire to the input. Every output is open.

The spare flops' clocks are tied low, not joined to a ``clk_core`` leaf. A
clocked spare would load the tree with 146 sinks that switch every cycle:
with 2.9 fF of pin, about 5 fF of wire and 0.025 pJ a cycle inside the flop
(typical Liberty), that is about 4 uW a flop at 111 MHz, 0.6 mW in all,
against 0.83 mW of room under the 99.0 mW limit of the workload's power.
Tied, they draw leakage only (about 0.7 nW a flop, 0.3 uW for all 1,898
cells). A fix that uses a spare flop moves its ``CLK`` from the tie to the
nearest ``clk_core`` leaf of fewer than eight sinks by metal, and that leaf
must then be timed again. The reset is tied high for the same reason, and a
fix joins the flop to its domain's reset net where it needs one.

The spare flops are not in the scan chains. They are created after the
chains are stitched, their ``SCE`` and ``SCD`` are tied low, and the chain
list and the scan flush know only the stitched flops. A fix that uses a
spare flop leaves it out of the chains, or joins it by metal between two
neighbours of one chain.

Survival
~~~~~~~~

====================  ============================================================
stage                 what keeps the spares
====================  ============================================================
synthesis             nothing to keep: the spares are created in the layout, after
                      global placement
repair, resizing      the gates, the tie cells and the tie nets are ``dont_touch``;
                      the flops are not, because the clock tree builder stops at a
                      ``dont_touch`` flop, but they lie on no timing path (constant
                      inputs, open output), so neither repair nor resizing reaches
                      them
hold fixing           no path ends at a spare input: every input is constant
detailed placement    every spare is fixed
fillers, decaps       placed around fixed cells
metal fill            drawn in the GDS outside cell outlines
netlists              ``write_netlist`` leaves out only bond pads, corners, fillers
                      and fill cells, so the spares stand in the final netlist and
                      the final DEF, and LVS checks them
====================  ============================================================

The equivalence proof stays against ``rtl/``. The spares add no path to any
output or register of the design: the tie nets load only spare inputs and
the spare outputs are open, so every compare point of the proof has the
same cone with or without them. The spare flops are registers of the
netlist alone, with no fanout, and are therefore not compare points.

Routing
-------

Signals route on Metal1 to Metal5. TopMetal1 and TopMetal2 carry only the
supply. The tracks on Metal1 to Metal5 run at 0.48 um in x and 0.42 um in y,
TopMetal1 at 3.28 um and TopMetal2 at 4 um. Metal1, Metal3 and Metal5 run
east-west, Metal2 and Metal4 north-south.

Channels
~~~~~~~~

Each channel lies between a pair's first bank and the end of the bank before
it. A channel across the north or south side runs north-south and carries its
wires on Metal2 and Metal4, one across the east or west side runs east-west on
Metal3 and Metal5. The wires that must use a channel are the 88 functional
pins of the bank that overhangs it, the pad wires of ports whose pads lie
beyond banks that they cannot cross, and the clock of that side:

The global router takes 65% of Metal2's tracks, 50% of Metal3's and 15% of
Metal4's and Metal5's out of its capacity, to leave room for pin access and
detailed routing, so a channel's usable tracks are fewer than its drawn ones:

=========  ========================  ========  ==============  ==========  =================================  ==========
channel    between                   width     tracks, drawn   usable at   wires that need it                 share of
                                                               global                                         usable
                                                               route
=========  ========================  ========  ==============  ==========  =================================  ==========
north      bank 1's east end and     39.70 um  82 + 82 on      98          88 of bank 2, 22 of the north      112%
           bank 2's pin edge                   Metal2, 4                   pads (``p1_rx_*``, SPI)
east       bank 3's south end and    36.40 um  86 + 86 on      116         88 of bank 4                       76%
           bank 4's pin edge                   Metal3, 5
south      bank 5's west end and     39.70 um  82 + 82 on      98          88 of bank 6, 20 of the south      110%
           bank 6's pin edge                   Metal2, 4                   pads (``p0_tx_*``, ``sync_out``)
west       bank 7's north end and    36.40 um  86 + 86 on      116         88 of bank 0                       76%
           bank 0's pin edge                   Metal3, 5
=========  ========================  ========  ==============  ==========  =================================  ==========

The north and south channels are therefore over their usable tracks before
any cell is placed in them, and the placer also fills their rows: about 350
cells in each (buffers, delay cells, 60 tie cells for the bank's test pins
and the request registers of banks 2 and 6). Their mouths are the most
congested edges of the global route, with 119 wires against a capacity of 85
at the north and 106 against 75 at the south (run ``d1``). The detailed
router uses every drawn track: in the final layout 119 wires cross the north
channel and 110 the south one, and the route has no violation. A trial with
placement blockages over the four channels (``fpD`` in run record r15) cut
their overflow at global route from 320 to 234 tracks in the north and from
387 to 231 in the south, but lost 0.16 ns of setup, so the channels keep their
rows.

The west and east pads need no channel. Their wires run east-west, so they
cross the turned banks of their side on Metal5, which the banks leave free
but for the vias of their TopMetal1 straps. The north and south pads sit
beyond banks that lie along their side, and their wires would need a
north-south layer above Metal4, so they run along the 20 um band (about 48
tracks on each of Metal3 and Metal5) to their side's channel.

Crossbar
~~~~~~~~

The crossbar and the frame pipeline take the middle of the square, with the
ports and the registers around them. Each bank has about 200 request
and return wires, on the 207 functional pins of its edge, and the crossbar
reaches every edge of the square directly. The square is 1,289 to 1,292 um
across, against 1,399 to 1,404 um in release 2.0, so the farthest bank pin is
slightly nearer the crossbar than before.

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
hold repair margin         50 ps over the constraints at     as in 1.x; release 3.0 is the
                           registers; 100 ps at the bank     first whose repair applies the
                           clock pins was meant, but its     bank pins' margin
                           pin pattern found no pin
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

Release 3.0
~~~~~~~~~~~

The trees keep release 2.0's settings. The ``clk_core`` pad stays in slot 1
of the west side, its centre 92 um above the core's south edge, and the root
buffer drives the trunk from there. On the smaller core the farthest sink lies
up to about 3,950 um of Manhattan distance from the pad, against 4,600 um
before, and the tree's arrivals fell accordingly:

======================================  ==============  ==============
figure (flow's extraction)              release 2.0     release 3.0
                                        (``c1``)        (``d1``)
======================================  ==============  ==============
``clk_core`` arrival, slow, ns          2.29 to 2.91    1.84 to 2.27
``clk_core`` arrival, fast, ns          0.94 to 1.19    0.75 to 0.93
tree and gate power (sign-off), mW      9.60            8.11
======================================  ==============  ==============

A shorter tree lowers the hold that a chain head asks of its scan-in pin in
the shift mode, whose input delay is 0 ns, so the hold padding on those paths
shrinks, and with it the function mode's worst path under its 10 ns bound.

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

The grid of release 3.0 has the same straps on the smaller core, and the core
draws the same current, which now reaches every cell over a shorter path from
the ring. On the workload sign-off read a worst drop of 1.72 mV (0.14%) on
``VDD`` and 1.48 mV on ``VSS`` in run ``d1``, against 1.81 mV on ``VDD`` in
release 2.0 (``full8``).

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
Metal1, 3, 4        3 um squares, then 4 by 1 um bars along the          drawn metal by 0.45 um, pads, bond
                    routing direction, then 1 um squares, 0.45 um apart  pads and banks
Metal2              as Metal1, but 0.42 um apart, the kit's minimum      drawn metal by 0.42 um, pads, bond
                                                                         pads and banks
Metal5              as Metal1, with the 3 um squares 1.5 um apart        drawn metal by 0.45 um, pads and
                                                                         bond pads
TopMetal1, 2        5 um squares, 3 um apart                             drawn metal by 3.5 um, pads and
                                                                         bond pads
==================  ===================================================  ===================================

Front-end fill stays outside every cell, because the cells' own Activ and
GatPoly may not be covered, and the cells draw NWell up to 0.62 um beyond
their outline. It therefore lies only in the seal band, between the bond pads,
in the ring gap and in the bank halos. The Metal5 fill also covers the banks,
which use no Metal5, so its large squares are spaced wider than on the other
layers to keep its global density under 60%.

The density rules of the kit and the figures of the filled chip of release
3.0, with the lowest and highest 800 um window at the deck's 400 um step, as
``make density`` reads them from the GDS of run ``d2`` (the layout of ``d1``
with the fill below):

===========  ============  ==========  ==========  ================  ================
layer        global limit  window      global      lowest window     highest window
===========  ============  ==========  ==========  ================  ================
Activ        35 to 55%     25 to 65%   37.5%       33.4%             41.4%
GatPoly      15% or more               15.5%
Metal1       35 to 60%     25 to 75%   41.5%       36.7%             46.3%
Metal2       35 to 60%     25 to 75%   36.1%       25.5%             41.3%
Metal3       35 to 60%     25 to 75%   53.4%       28.8%             61.8%
Metal4       35 to 60%     25 to 75%   55.4%       29.4%             63.3%
Metal5       35 to 60%     25 to 75%   52.9%       33.3%             58.4%
TopMetal1    25 to 70%                 44.9%
TopMetal2    25 to 70%                 40.3%
===========  ============  ==========  ==========  ================  ================

Metal2 is the closest to its limits. Its routing covers only about 15% of the
logic, and the fill reaches the channels between the upright wires through
its bars. On the 2,738 um die the window at (800, 800) um, which lies over
the crossbar in the middle of the die, came to 24.99% with fill 0.45 um from
Metal2 (run ``d1``, rule M2Fil.h, 25% at least). The Metal2 fill now keeps only
the kit's 0.42 um, which gives 25.5% there and passed the deck (``d2``).
The stream, the seal ring and the fill take about two minutes together.

The 32 KB chip
--------------

``gaspeite_esc_32k`` is built by the same scripts as the 64 KB chip. Its
configuration (``flow/gaspeite_esc/chip_32k.tcl``, chosen by ``make
CHIP=32k``) names the bank macro, the synthesis cell area and the die. The
scripts read the sizes of the bank and pad cells from their LEF views, and
derive every box, region, strap and pad slot from these, so the 64 KB chip's
floorplan comes out of them unchanged (``chip_64k.tcl``).

Die and pad ring
~~~~~~~~~~~~~~~~

The die is the smallest square on the 1 um pad grid that the pad ring and the
core allow. The pad ring binds. A side holds 24 pads of 80 um between two
corner cells of 180 um, and its row starts 140 um inside the die edge (the
70 um seal band and the 70 um bond band). With the pads abutted a side would
need 2 x (140 + 180) + 24 x 80 = 2,560 um. Some of the kit's supply pads
break its rules where they abut another pad, so a filler stays between every
two pads and between each end pad and its corner, as on the 64 KB chip. The
smallest filler, ``sg13g2_Filler200``, is 1 um wide, and the pads sit on the
1 um pad site, so a side needs 25 gaps of at least 1 um:
2 x 320 + 24 x 80 + 25 = 2,585 um. The slots are then 81.04 um wide, and the
pads, rounded to the site, start every 81 um with every gap exactly 1 um. The
bond pads stand 11 um apart and their passivation openings 15.27 um, above
the 8.4 um that the kit's extra rule ``Pad.bR`` recommends between openings.
They keep 70 um from the die edge, as on the 64 KB chip, which meets
``Pad.d`` (7.5 um to the seal) and ``Pad.dR`` (25 um).

=====================================  =============================================  ==========================
quantity                               32 KB chip                                     64 KB chip
=====================================  =============================================  ==========================
die                                    2,585 um, 6,682,225 um2 (goal 6,900,000)       2,738 um, 7,496,644 um2
pad pitch, gap between pads            81 um, 1 um                                    87.42 um, 7 or 8 um
core                                   (356.16, 359.10) to (2,228.64, 2,226.42)       (356.16, 359.10) to
                                                                                      (2,381.76, 2,381.40)
core size                              1,872.48 by 1,867.32 um, 3.497 mm2             2,025.60 by 2,022.30 um
bank area, 8 banks                     8 x 784.48 x 191.34 = 1,200,822 um2            2,111,569 um2
cell area planned                      818,057 um2, the 6.0 synthesis with the scan   795,055 um2, the 3.0
                                       flops swapped                                  synthesis
utilization at synthesis               (818,057 + 1,200,822) / 3,496,542 = 57.7%      71.0%
=====================================  =============================================  ==========================

The margin from die edge to core is that of the 64 KB chip (356 um), and so is
the core's rounding to sites and rows. The 32 KB chip's utilization is lower
because its die is set by the pads and not by the cells.

Banks and channels
~~~~~~~~~~~~~~~~~~

The eight 512x64 banks form the same clockwise pinwheel, two a side, pins to
the centre, rotations R0, R270, R180 and R90. Along each axis the pinwheel
needs 2 x 784.48 + 20 + 191.34 = 1,780.30 um, two insets and one channel.
Both chips now take the inset from the band it must hold, the 20 um pad strip
and the 10 um halo, rounded up to a row: 30.24 um. On the 64 KB chip that is
the inset it already had. The channels take the rest:

=========================  ============================================  ============================================
quantity                   32 KB chip                                    64 KB chip
=========================  ============================================  ============================================
inset from core edge       30.24 um                                      30.24 um
channel, north and south   1,872.48 - 60.48 - 1,780.30 = 31.70 um        39.70 um
channel, east and west     1,867.32 - 60.48 - 1,780.30 = 26.54 um        36.40 um
square inside the ring     1,429.3 by 1,424.1 um                         1,292.2 by 1,288.9 um
=========================  ============================================  ============================================

The square is larger than the 64 KB chip's, because a turned 512x64 is
145 um shorter. A pair's first bank overhangs the next channel by 191.34 um,
and the 512x64 puts 51 of its 206 functional pins and 34 of its 142 test pins
into each end's 191.34 um, against 88 and 60 on the 1024x64. Counted as in
Channels below:

=========  ===========  ===============  ==========  ===============================  ==========
channel    width        tracks, drawn    usable      wires that need it               share of
                                                                                      usable
=========  ===========  ===============  ==========  ===============================  ==========
north      31.70 um     66 + 66 on       79          51 of bank 2, 22 of the north    94%
                        Metal2, 4                    pads, the side's clock
east       26.54 um     63 + 63 on       85          51 of bank 4, the side's clock   61%
                        Metal3, 5
south      31.70 um     66 + 66 on       79          51 of bank 6, 20 of the south    91%
                        Metal2, 4                    pads, the side's clock
west       26.54 um     63 + 63 on       85          51 of bank 0, the side's clock   61%
                        Metal3, 5
=========  ===========  ===============  ==========  ===============================  ==========

The pad ring binds before the channels do. On the 2,585 um die the north and
south channels stay below their usable tracks, where the 64 KB chip's run
over at 112% and 110%. The 64 KB chip's final route put 119 wires through a
north channel planned for 110, and the same share would bring the 32 KB
north channel to about 80 wires, still well inside its 132 drawn tracks. A
die of 2,584 um would abut an end pad to its corner.

The regions are those of the 64 KB chip, derived from the new boxes: pad
strips 20 um deep along the core edge, and a 40 um bank strip beyond each
halo, cut to the square.

Power grid and clock trees
~~~~~~~~~~~~~~~~~~~~~~~~~~

The power grid is the 64 KB chip's (see Power grid): the two core rings, the
Metal1 rails, the 60 um TopMetal1 and TopMetal2 straps, and bank straps every
40 um from 10 um (``VSS``) and 30 um (``VDD``) off the bank's lower or left
edge. The 512x64 has the same supply pins as the 1024x64, with its ``VDD!``
supply band along the pin edge, so the first ``VDD`` strap again lies inside
that band whichever way the bank is turned. The stubs join the same 8 core
supply pads. The five clock trees are built from their pads with the same
settings (see Clock trees). The ``clk_core`` tree spans a core 153 um
narrower.

Spare cells
~~~~~~~~~~~

The spare plan is the 64 KB chip's (see Spare cells): the same 13-cell
clusters along each pad strip every 190 um, on a 170 um triangular grid, on
the offset grid over the parser, registers, rewrite and windows, and
wherever a row point is still more than 100 um from a cluster. The larger
square holds more grid nodes, so the plan gives more clusters than on the
64 KB chip.

Read path and chain heads
~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's slow Liberty gives the 512x64 a clock-to-output of about 6.42 ns,
against 7.27 ns for the 1024x64, which gives the capture cycle of the read
path (T1) about 0.85 ns more budget. Only 17 of the 64 outputs of an
overhanging bank lie past the bank strip's end, at most 191 um from it,
against 29 and up to 336 um on the 64 KB chip. That budget is not a margin
the layout keeps by itself. The repair sizes paths that already meet down to
the design's worst slack (run record r20), and the 6.0 RTL laid out with the
5.0 scripts read +0.047 ns on the 64 KB chip's bank 2.

Both chips therefore move the read-data flops that lie past their strip's
end to their own ``A_DOUT`` pins, just outside the halo, with the repeaters
between pin and flop taken out (``flow/gaspeite_esc/read_flops.tcl``, after
global placement and before the chains are stitched). The capture cycle then
has a short wire, and the long wire moves into the cycle from the flop to the
crossbar, which has a whole period. A flop moves only where a row long
enough for it lies within 20 um of its spot. The 32 KB chip's narrower
channels have rows of 11 um, shorter than a scan flop, so 66 of its 80
candidates stay in their strips (14 move), while all 126 of the 64 KB chip's
move. The moved flops leave their bank's region, and the floorplan check's
region item no longer covers them. On the
64 KB chip 126 flops move, and the read path reads +0.439 ns on sign-off's
extraction in trial B (run record r22), against +0.298 ns in release 4.1 and
+0.225 ns in 5.0. The 32 KB chip's read path is expected above that by most
of its larger budget, but no figure is planned for it beyond meeting +0.298
ns.

The binding margin of both chips is the chain-head window: a scan-in pin's
path to its chain head, bounded to 9 ns in the function mode after the 5.2 ns
receive budget, must also carry the shift mode's hold padding. It depends on
the pad, the head's clock insertion and the delay cells rather than on the
die, and the trim (``flow/gaspeite_esc/eco_heads.tcl``) stops at +0.03 ns of
setup with +0.07 ns of shift hold where it can. The 64 KB chip had +0.021 ns
of function setup and +0.066 ns of shift hold in release 5.0 (run ``full13``)
and +0.013 and +0.028 ns in trial B of 6.0. Both chips are expected within a
few tens of ps of zero on one side of the window, and the run records give
the measured figures. On the 32 KB chip's first trial the next margin after
the heads was a crossbar merge path (``held_offset[0]`` to ``out_data[16]``,
+0.121 ns).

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
utilization                                cells and banks over the core within 5 points of the plan's, 71.0% at
                                           the 2,738 um die (52% on the 3,077 um die of releases 1.x and 2.0)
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
