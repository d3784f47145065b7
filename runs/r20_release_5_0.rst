r20: release 5.0
================

Release 5.0 is the 9 ns chip of release 4.1 laid out again with spare cells
in its base layers, for later fixes in the metal and via layers alone. The
RTL, constraints, die, pads, banks and function are those of 4.1. Besides
the spares the layout changes in three places: the scan chains grow from
their heads (T5), the post-route hold repair works to its margin alone, in
two rounds (the hold-buffer count), and a last post-route step trims the
chain heads' scan-in paths. The design commit is e5728d0, and the
clean ``make signoff`` on it is run ``full13``.

Spare cells
-----------

The plan is the floorplan document's Spare cells section. Each cluster holds
one ``inv_1``, ``nand2_1``, ``nor2_1``, ``and2_1``, ``a21oi_1``,
``o21ai_1``, ``mux2_1``, ``xnor2_1``, ``buf_4`` and ``sdfrbpq_1``, with two
``tielo`` and one ``tiehi``, in three rows 17.76 um wide. The stage
(``flow/lib/spares.tcl``) runs after global placement and scan stitching. It
lays a cluster every 190 um along the pad strips (44), a triangular grid of
170 um over the core (85), a second grid over the parser, registers, rewrite
and window compare (13), and a cluster at any row point still more than
100 um from one (4): 146 clusters and 1,898 cells, fixed on free rows. The
flops' clocks are tied low and their resets high, and they join no chain.

The review of the plan (design review, Findings of release 5.0) found that
the trial ``sp1`` had left every spare flop's clock pin floating, since the
pin is of type clock and the stage tied only signal pins (S2). The stage now
ties both and stops on any input left without a tie, and ``make
spare-report`` fails on such an input.

On the release build (run ``full13``) ``make spare-report`` finds all 1,898
spares placed and of their kind, 3,504 inputs on the ties of their own
cluster (at most 8 loads a tie) and 1,460 outputs open, 3.63% of the 52,310
placed standard cells. The farthest row point lies 97.1 um (``and2``) to
107.2 um (``nor2``) from a spare of each kind, and 101.0 um from a cluster
centre, at the west edge of the square (733, 1,125 um). Each of the report's
14 damaged copies fails on its own item, for example::

    PASS floating_input: FAIL spare inputs connected: floating spare_000_nand2_0 A
    PASS output_on_function_net: FAIL spare outputs open: spare_000_nand2_0 Y on _001_ ...
    PASS overloaded_tie: FAIL tie nets within 8 loads: over 8: spare_000_hi_0 (24)

The equivalence proof of the final netlist against ``rtl/`` passed with the
spares in it, and the scan flush shifted 16 of 16 chains.

Candidates
----------

Each candidate was judged on the flow's final report and, where it passed
there, on sign-off's slack check (``signoff run --only slack``). ``t5``,
``t1m30`` and ``unc_eco2`` were built from the placement of ``full12``; the
others from the new global placement with spares and chains grown from
their heads.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - candidate
     - change
     - result
   * - ``t5``
     - chains grown from their heads, then untangled
     - longest head-to-next wire 1,610.7 to 45.7 um; all chains 209,480 to 127,090 um; heads, balance and gplace timing unchanged
   * - ``t1m30``
     - read-data flops carry 0.3 ns more setup uncertainty in every repair
     - worst read path +0.288 to +0.345 ns final
   * - ``unc_eco2``
     - post-route hold margin as clock uncertainty, two rounds
     - hold cells 5,197 to 2,833, hold floors unchanged (+0.106 function, +0.085 shift)
   * - ``c1``
     - spares and new chains
     - sign-off setup +0.014, hold +0.099 function, +0.060 shift; 4,606 hold cells
   * - ``c2``
     - ``c1`` with the read margin
     - flow setup -0.030 at a chain head
   * - ``c3``
     - ``c2`` with the new hold repair
     - sign-off setup -0.023 (``p0_rx_data[5]`` to ``u_bank6.rdata[54]``), hold +0.105, +0.072; 2,601 hold cells
   * - ``c4``
     - ``c3`` with the chain-head trim
     - flow setup -0.017: the trim and the second hold round undid each other
   * - ``c5``
     - ``c4`` with a 0.07 ns head margin and 0.03 ns of setup kept by the hold repair
     - shift hold -0.067: the repair left a head unpadded where its setup was under 0.03 ns
   * - ``c6``
     - scan-in pad nets split at the pad
     - setup +0.001, shift hold -0.022 at a head whose clock arrives 1.0 ns late
   * - ``c7``
     - ``c1``'s routed layout, new hold repair, read margin after route, trim
     - flow setup -0.035 at ``g_bank[0].wdata_q[1]``
   * - ``c8``
     - ``c7`` without the read margin
     - sign-off setup +0.021, hold +0.106 function, +0.066 shift; its final DEF is ``full13``'s
   * - ``c9``
     - ``full13``'s routed layout with the read paths sized again
     - read path +0.222 to +0.259 ns on bank 2, banks 4 and 6 down to +0.281 and +0.288 ns; not kept

The chain heads decided every candidate. A head's scan-in path is bounded to
9 ns in the function mode after a 5.2 ns receive budget and must carry the
shift mode's hold padding, about the head's clock insertion at the fast
corner. Its pad costs about 0.8 ns at the slow corner and gives 0.05 to
0.1 ns at the fast one, and the delay cells cost 2.1 to 2.7 times at slow
what they give at fast, in steps of up to 0.24 ns, so the window for both is
a few tens of ps and moves with any change to the tree or placement. The
spares moved the tree, and the read margin (``c2``, ``c7``) moved the
repair's choices at the heads, though none of the failing paths runs through
a bank. The trim (``flow/gaspeite_esc/eco_heads.tcl``) runs last, on the
routed and extracted layout: it takes hold cells off a head's path, or swaps
a delay cell for a shorter one, while the fast-corner delay that it gives up
fits above +0.07 ns of shift hold, until the head's setup reaches +0.03 ns.

T1, the read path
-----------------

The read path is two cycles: ``A_DOUT`` to the read-data flop in the bank
strip, then on to the crossbar's merge. On ``full12`` the capture cycle sets
the margin, +0.288 ns in the flow's extraction (+0.298 at sign-off). Its
budget is the bank clock's 0.37 ns lead at the macro against the flop,
7.69 ns of derated clock to output and 0.36 ns of setup, so a short wire
gives +0.44 to +0.55 ns (banks 1, 3, 5 and 7) and about +0.40 ns is the most
a 400 um return reaches. The bank strips are cut to the square, so 30 to 32
of the 64 outputs of each overhanging bank (0, 2, 4 and 6) lie past the
strip's end, 60 to 416 um from their flops. The repair sizes cells of paths
that already meet for area, down to the design's worst slack, and on
candidate ``D`` of r17 it left ``buf_1`` and ``inv_1`` drivers on those
wires (+0.054 ns). No hold cell sits on any of the 512 capture paths.

A setup margin of its own on the read-data flops (0.3 ns of added
uncertainty through every repair) fixed that on ``full12``'s placement
(``t1m30``: +0.345 ns final, and +0.322 ns on ``D``'s routed layout). On the
5.0 layout it moved the chain heads' scan-in bounds below zero (``c2``,
``c3``, ``c7``), so 5.0 does not take it, and T1 stays open with its cause.
A last post-route step that let the repair size only the read paths, with
the margin set, was tried on ``full13``'s routed layout (``c9``): sizing
alone took bank 2 from +0.222 to +0.236 ns, and with buffers allowed to
+0.259 ns while banks 4 and 6 fell to +0.281 and +0.288 ns, so it was not
kept. The release layout reads +0.222 ns in the flow's extraction (bank 2,
``rdata[12]``), against +0.288 ns for ``full12`` on the same extraction
(``make bank-table``).

Hold buffers
------------

Counted on ``full12`` by the endpoint behind each chain of hold cells, every
one of 5,197 cells was needed at the fast corner or at none; the slow corner
set none (its worst hold was +0.315 ns).

==================================  =======  ==========  ==================================
class                               3.0      ``full12``  their delay in ``full12``, fast /
                                                         slow (ns, all cells)
==================================  =======  ==========  ==================================
bank pins (SRAM inputs)             2,761    2,959       447 / 1,068
chain links (``Q`` to ``SCD``)      90       1,284       59.5 / 154
function ``D`` pins                 143      744         60 / 148
scan-in heads                       72       103         13.2 / 31.4
output ports                        103      105         25 / 60
==================================  =======  ==========  ==================================

A cell on the path to a chain link and to a ``D`` pin, or to a scan-in head
and a ``D`` pin, is counted with the chain link or the head.

By stage, ``full12`` took 2,234 at the tree, 469 at global route and 2,494
after routing, against 2,163, 374 and 633 in 3.0. The post-route repair pads
ends that already meet its margin by up to about 0.05 ns once the wires are
extracted, so of the 2,176 ends it padded, 2,119 met 0.1 ns in every scene
before it. With release 4.0's margin of 0.1 ns (0.05 ns in 3.0) that band
holds about 4,000 chain links and ``D`` pins. The margin alone, on 3.0's
layout, gives 4,707 cells. The post-route repair now gets its margin as clock
hold uncertainty and works to that alone, in two rounds, since rerouting
cost one bank pin 0.04 ns. None of the chain links between flops of one
clock leaf has a hold cell; the rest sit where the capturing flop's clock
arrives later.

On ``full13`` the count is 2,859, against 5,197 in ``full12``:

==================================  ==========  ==========
class                               ``full12``  ``full13``
==================================  ==========  ==========
bank pins                           2,959       2,090
chain links                         1,284       227
function ``D`` pins                 744         342
scan-in heads                       103         90
output ports                        105         108
other                                           2
all                                 5,197       2,859
==================================  ==========  ==========

Of ``full13``'s cells, 108 came from the post-route repair (2,494 in
``full12``). Its fast-corner hold floors are +0.106 ns in the function mode
and +0.066 ns in the shift mode at sign-off. The chain links fell most, with
the chains grown from their heads and the post-route repair working to its
margin alone; the two changes were not measured apart on this layout.

Sign-off
--------

A clean clone of e5728d0 beside the project folder, with ``build/`` a link
to an empty folder, ran ``make signoff SIGNOFF_FLAGS=--record
LAYOUT_THREADS=6`` in 4,438 s (run ``full13``). Its final DEF equals
candidate ``c8``'s byte for byte. The equivalence proof passed, 16 of 16
chains shifted and the cut chain failed, the pad check passed 23 of 23 and
failed its four damaged copies, the floorplan check passed 12 of 12
(utilization 73.5% placed), the spare report passed and failed its 14
damaged copies, and the case-period check passed 12 of 12. Sign-off ended in
SIGNOFF PASS with 30 checks passed::

    PASS  slack        42 of 42 items passed, 533 s
    PASS  lvs          21 of 21 items passed, 2764 s
    PASS  drc          3 of 3 items passed, 3158 s
    PASS  mutants      2 of 2 items passed, 3290 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS gaspeite_esc: 30 passed; not applicable: frozen, rebuilt, levels, record

The release run on that build, ``signoff run signoff/gaspeite_esc.toml
--release`` (run ``release12``, 3,401 s), ended in SIGNOFF PASS with 31
checks passed, its record check 19 of 19 against the figures that
``full13`` wrote.

``.ci/run`` on a clone of 86e26da, with an empty ``HOME``, passed 8 of 8
steps in 717 s.

Before and after
----------------

Sign-off figures are from ``full12`` (release 4.1) and ``full13`` (release
5.0); hold cells by class from the netlists; the read path and register
paths from ``make worst-path`` on sign-off's slow extraction; overflow from
the global router's congestion report.

========================================  ======================  ======================
figure                                    ``full12`` (4.1)        ``full13`` (5.0)
========================================  ======================  ======================
placed cells                              52,801                  52,331
cell area, um2                            970,123                 982,973
utilization (sign-off)                    75.2%                   75.5%
spare cells (clusters)                    0                       1,898 (146)
hold cells                                5,197                   2,859
hold cells at bank pins                   2,959                   2,090
hold cells on chain links                 1,284                   227
hold cells at ``D`` pins                  744                     342
longest head-to-next chain wire, um       1,610.7                 45.7
all chain links, um                       209,480                 127,090
setup, function, slow / typ / fast        +0.018 / +1.423 /       +0.021 / +1.443 /
                                          +2.242                  +2.251
setup, shift, slow / typ / fast           +3.592 / +5.677 /       +3.235 / +5.450 /
                                          +6.846                  +6.689
hold, function, fast / typ / slow         +0.106 / +0.181 /       +0.106 / +0.162 /
                                          +0.315                  +0.255
hold, shift, fast / typ / slow            +0.079 / +0.155 /       +0.066 / +0.118 /
                                          +0.315                  +0.247
worst setup path                          ``p0_rx_data[0]`` to    ``p1_rx_data[0]`` to
                                          ``u_tx0.tx_data[1]``    ``g_bank[0].wdata_q[1]``
                                          (``SCD``)               (``SCD``)
worst flop-to-flop path                   +0.067, 24 levels       +0.386, 13 levels
SRAM read path                            +0.298                  +0.225 (bank 2)
power, mW                                 98.17                   98.34
clock trees and gates, mW                 8.63                    8.84
tree cells (leaves)                       1,967 (1,560)           1,987 (1,588)
global route, tracks over capacity        1,198                   781
wire length, um                           4,318,848               4,289,921
router and sign-off DRC                   0, 0                    0, 0
LVS                                       21 of 21                21 of 21
IR drop, worst rail                       1.91 mV (0.16%)         2.02 mV (0.17%)
lowest 800 um density window              25.7% (Metal2)          26.0% (Metal2)
========================================  ======================  ======================

The cell area grew by 12,850 um2: the spares take 26,225 um2, and the hold
cells 40,047 um2 against 55,599 um2.

Not run, or open
----------------

* T1 stays open: the release layout's read path has +0.225 ns against
  4.1's +0.298 ns, and neither fix tried here could be kept.
* The chain heads' window stays narrow (+0.021 ns of setup against
  +0.066 ns of shift hold); the trim holds it, but any change to the tree
  moves it.
* The spare count, 1,898, is above the plan's about 1,000, for the reason
  in the floorplan document; five kinds reach 101.2 to 107.2 um.
* The power estimate with the spares at zero activity was not measured (the
  run was stopped after 45 minutes); sign-off's power covers every pin.
* The read margin and the pad-net split (``c6``) were judged on the flow's
  final report only, not at sign-off. The second placement seed was not run
  for this layout.
* The kit's extra DRC rules (pad rules) were not run; bond wires are checked
  against the lead frame model only.
