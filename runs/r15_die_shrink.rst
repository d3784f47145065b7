r15: floorplans for the 2,738 um die
====================================

Release 3.0 puts release 2.0's RTL on a square die of at most 7.5 mm2. The
largest square on the pad grid within that area is 2,738 um, so the core
falls from 2,364.48 by 2,358.72 um to 2,025.60 by 2,022.30 um, and the bank
pinwheel's insets from 143.64 um to 30.24 um. The band behind the pads, which
held the port logic in release 2.0, is then 20.24 um deep. The floorplan
chapter derives the sizes.

Candidates
----------

Every candidate ran from the synthesized netlist of release 2.0 (unchanged)
to global route and was judged there: the global router's edges over their
adjusted capacity, placed timing at the slow corner with OCV and uncertainty,
and hold after repair. No candidate had an edge over its real tracks. Those
that passed were routed, and ``signoff run --only slack,power,ir`` timed each
final DEF, with the configuration's ``[files]`` pointed at the candidate.

==========  ====================================================  ============  ===============  ==============  ===============
candidate   plan and flow                                          wire length   global route     flow, final     sign-off
                                                                   (placed)      over capacity    setup / hold    setup / hold
==========  ====================================================  ============  ===============  ==============  ===============
``fpA``     pinwheel; each port fenced into a 360 um box in the    3,955,830     794 edges,       +0.414 /        +0.325 /
            ring's corner where its side's channel enters;         um            1,559 tracks     +0.100          +0.061
            release 2.0's flow
``fpB``     as ``fpA``, the ports left to the placer               3,583,558     738 edges,       not routed      not timed
                                                                   um            1,338 tracks
``fpC``     as ``fpA``, pad strips of three rows (11.34 um) for   legalization  not reached      not reached     not timed
            15 um wider channels                                  failed
``fpA2``,   as ``fpA`` and ``fpB``, bank pins' hold margin        final DEF of  as ``fpA``       +0.414 /        not timed
``fpB2``    0.15 ns                                                ``fpA``                        +0.100 (A),
                                                                   repeated                       +0.176 /
                                                                                                  +0.075 (B)
``fpA3``    ``fpA`` with the flow timing as sign-off does          3,946,103     696 edges,       +0.271 /        +0.302 /
            (below)                                                um            1,254 tracks     +0.003          +0.049
``fpB3``    ``fpB`` with the flow timing as sign-off does          3,558,317     795 edges,       +0.585 /        +0.593 /
                                                                   um            1,221 tracks     +0.102          +0.103
``fpD``     ``fpB3`` with placement blockages over the four        not read      899 edges,       +0.425 /        not timed
            channels                                                             1,189 tracks     +0.101
``d1``      ``fpB3`` in the project folder at 8 threads            as ``fpB3``   as ``fpB3``      as ``fpB3``     as ``fpB3``
``d2``      ``d1`` with Metal2 fill 0.42 um from metal             as ``fpB3``   as ``fpB3``      as ``fpB3``     DRC only
==========  ====================================================  ============  ===============  ==============  ===============

``fpA`` was the first plan: the port logic in boxes in the corners of the
square inside the ring, next to the channel through which its pads' wires
enter, so that processed frames cross from the north-west to the south-east
and return frames from the north-east to the south-west. It routed with 0
violations and signed off at +0.325 ns of setup, but hold at the fast corner
was +0.061 ns, below release 2.0's +0.095 ns bar, at the mask pins of
bank 0 (``u_core.u_xbar.g_bank[0].wmask_q[16]`` to ``A_BM[16]``), whose
registers now sit a few microns from the bank. Power was 96.98 mW, with
8.60 mW in the trees.

``fpC`` made the pad strips three rows deep, so that every channel would
widen by 15 um. Legalization stopped (DPL-0036): on the west and east sides
the strip is a column 11.34 um wide, and a scan flop is 16.8 to 18.24 um
wide::

    [INFO DPL-9533] By their widths alone, 2165 um^2 of cells find no place in the free pieces of rows.
    [ERROR DPL-0036] Detailed placement failed.

``fpA2`` raised the flow's hold margin at the bank clock pins to 0.15 ns and
repeated ``fpA``'s final DEF byte for byte. The pattern that set that margin
(``get_pins -hierarchical */u_macro/A_CLK``) found no pin, since the bank
instance names hold dots and no hierarchy, so the margin of 0.1 ns stated
since release 1.0 had never been applied. The banks' hold in releases 1.x and
2.0 rested on the wires from the crossbar alone.

Flow timing against sign-off
----------------------------

On ``fpA``'s routed layout the flow read setup and hold 89 and 40 ps better
than sign-off. Two causes were found and measured in one session on the
same database, at the fast corner for hold:

=============================================  ============  ===========
flow's timing of ``fpA``                       setup, slow   hold, fast
=============================================  ============  ===========
kit Liberty 0.1.4, one extraction              +0.414        +0.100
sign-off's Liberty (platform copy, 0.1.3)      +0.421        +0.117
and capacitance x 1.12 slow, x 0.88 fast       +0.317        +0.074
sign-off                                       +0.325        +0.061
=============================================  ============  ===========

Sign-off reads the cell Liberty of the flow platform, revision 0.1.3, and
the kit's 0.1.4 has other pin capacitances. Sign-off also scales the one
extraction's capacitance by 1.12 at the slow corner and 0.88 at the fast
one, as its ``corners`` note says. The layout flow now reads the same
Liberty, and its routed stages and reports read a scaled copy of the
extraction for each corner. The bank pins' margin takes its pins by a
pattern that matches the flat names, and the flow stops if it finds fewer
pins than banks. With the three changes, ``fpA3`` and ``fpB3`` were run from
the floorplan. The flow's final figures of ``fpB3`` are within 8 ps of
sign-off's (setup +0.585 against +0.593, hold +0.102 against +0.103).

``fpA3`` kept a hold miss at bank 4's ``A_BM[13]``, +0.053 ns by the flow's
scaled extraction and +0.049 ns at sign-off. Its post-route repair added 474
hold buffers on the estimated wires of the global route, and the detailed
route of the 844 touched nets then came out shorter. ``fpB3`` kept every
bank pin above its margin (worst hold +0.106 ns, at a parser register).

Choice
------

``fpB3`` was taken. Against ``fpA3`` it has 10% less wire after placement,
+0.593 against +0.302 ns of setup, +0.103 against +0.049 ns of hold, and
96.39 against 97.01 mW. Left to itself the placer puts each port next to the
logic that it feeds: the west receive port along the south of the square by
the parser (median cell at (1078, 877) um), the south transmit port in the
north-east by the return path (1724, 1622). The pad flops stay in their
strips, so the port budgets are unchanged, and only one wire a bit runs from
a port to its pad flops, at 62.5 MHz. ``d1`` repeated ``fpB3`` in the project
folder with the default thread count, and its final DEF is identical, byte
for byte (sha256 5e9ddb46...).

``fpD`` tested whether the north and south channels should be kept free of
cells. Their global route overflow fell from 320 to 234 tracks in the north
channel and from 387 to 231 in the south, but the logic that the blockages
pushed out lengthened the crossbar's paths, setup fell by 0.16 ns and the
whole route had more congested edges, so the channels keep their rows.

Sign-off of the candidate
-------------------------

``d1`` ran the whole sign-off in the project folder (``signoff run
signoff/gaspeite_esc.toml``, no ``--record``). 29 checks passed and two
failed:

- ``record``, as expected: the figures differ from release 2.0's row of
  ``runs/signoff.csv`` by more than 2% (wire length 4,243,700 um against
  5,427,381 um, among others).
- ``drc``: M2Fil.h, Metal2 and its fill covered 24.988% of the 800 um window
  from (800, 800) to (1,600, 1,600) um, against a floor of 25%.

The fill kept 0.45 um from Metal2 and between its own shapes. The kit allows
0.42 um for both, and with that the window comes to 25.51% (``make
density``). ``d2`` is ``d1``'s layout with that fill, and ``signoff run
--only drc`` passed on its GDS in 995 s::

    PASS  drc          3 of 3 items passed, 995 s

Figures of ``d1`` at sign-off, which the release build repeats: die 7,496,644
um2, core 4,096,371 um2, wire 4,243,700 um, power 96.39 mW with 8.11 mW in
the trees and gates, setup in the function mode +0.593 / +2.207 / +3.101 ns
(slow, typical, fast) and in the shift mode +2.594 / +5.392 / +6.795 ns, hold
+0.103 ns fast, +0.190 ns typical, +0.307 ns slow in both modes, IR drop
1.72 mV on ``VDD`` and 1.48 mV on ``VSS``.

Cells of the final layouts by class, by instance name (``clkbuf`` for the
trees, ``hold`` for hold buffers, ``rebuffer``, ``split``, ``wire`` and the
like for repair), with the stdcell LEF's areas:

=======================  ====================  ====================
class                    2.0 (``c1``)          3.0 (``d1``)
=======================  ====================  ====================
logic                    27,506, 255,578 um2   27,338, 253,477 um2
flops and clock gates    8,663, 545,808 um2    8,663, 545,579 um2
clock trees              2,422, 52,806 um2     1,967, 43,125 um2
hold buffers             3,701, 43,651 um2     3,170, 41,510 um2
repair buffers           9,898, 73,451 um2     9,278, 69,346 um2
antenna diodes           21                    19
fill                     185,142 cells         80,475 cells
=======================  ====================  ====================

Worst register-to-register paths
--------------------------------

``make worst-path`` now also names the worst setup path between registers
of the function mode at the slow corner. Both releases were read with
sign-off's Liberty and sign-off's own slow extraction (``signoff run --only
parasitics``, then ``make worst-path SPEF=``): release 2.0 on a rebuild of its
design commit cc93d3e, whose final DEF equals ``full8``'s byte for byte
(sha256 3bcee7f6...), and release 3.0 on ``d2``. On these extractions the
overall worst path read +0.049 ns for 2.0 (sign-off +0.050) and +0.594 ns for
3.0 (sign-off +0.593)::

    2.0  worst register path: u_core.u_spi.req_addr[1]$_DFF_PN0_/Q to u_core.u_xbar.host_rdata[2]$_DFF_P_/D,
         slack 0.814 ns, clk_core group, 11 logic levels, clock latency 2.773 ns at launch and 2.456 ns at capture
    3.0  worst register path: u_core.u_xbar.held_offset[7]$_DFF_P_/Q to u_core.u_xbar.out_data[58]$_DFF_P_/D,
         slack 1.015 ns, clk_core group, 19 logic levels, clock latency 2.278 ns at launch and 1.946 ns at capture

=====================  ==============================================  ==============================================
figure                 2.0 (``full8``'s layout)                         3.0 (``d2``)
=====================  ==============================================  ==============================================
start                  ``u_core.u_spi.req_addr[1]``                    ``u_core.u_xbar.held_offset[7]``
end                    ``u_core.u_xbar.host_rdata[2]`` (``D``)          ``u_core.u_xbar.out_data[58]`` (``D``)
slack                  +0.814 ns                                       +1.015 ns
logic levels           11                                              19
clock latency          2.773 ns launch, 2.456 ns capture               2.278 ns launch, 1.946 ns capture
=====================  ==============================================  ==============================================

The flow's own scaled extraction reads the 3.0 path at +0.954 ns. The SRAMs
count as registers in that search, and with them left out the path is the
same in both layouts. The overall worst setup path of both remains a scan-in
pin to its chain head under the 10 ns bound.

Not run
-------

Only one placement seed was tried for each plan, and ``fpB``, ``fpD`` and
the ``*2`` runs were not timed at sign-off. ``fpD``'s wire length after
placement was not read. Port slack was read only on the chosen layout (port
report of ``d2``, every budget met), not on the other candidates. The corner boxes of ``fpA`` were not
tried at other sizes or places.
