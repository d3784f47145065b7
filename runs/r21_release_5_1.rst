r21: release 5.1
================

Release 5.1 changes one rule of the sync pulse by a metal-only ECO on the
routed database of release 5.0: a trigger that comes while ``sync_out`` is
high is ignored, where 5.0 restarted the count. The change is built from two
spare cells already in the 5.0 rows, and the chip is not laid out again. The
design commit is d4df82d, and the clean ``make signoff`` on it is run
``full14``. It rebuilt and signed off 5.0, then applied the ECO and signed
off the ECO's configuration. The release run of the ECO is ``release13``.

The change
----------

The registered trigger ``sync_pulse`` of the rewrite loads ``SYNC_LENGTH``
into the sync count through one function load, the inverter ``rebuffer2739``
next to the trigger flop, which feeds all of the count's next-state logic.
The ECO puts a spare two-input multiplexer in front of that inverter. Its
select is the count's nonzero flag, ``u_core.u_regs._1830_``, which the 5.0
gates already compute for the decrement, and its other input stays on its low
tie. A spare ``buf_4`` beside the count logic drives the flag over the 1 mm
to the multiplexer. The flag, not ``sync_out``, is read because ``sync_out``
runs to its pad on Metal4 and Metal5 (``_034_``). Both agree from reset on
(the ECO chapter and E9 of the design review).

==========  =========  ===================  ==========================  ==============
spare       cluster    place (um)           joins                       distance (um)
==========  =========  ===================  ==========================  ==============
``buf_4``   spare_114  1,250.40, 1,903.23   A: ``_3738_/Y``, the        105.3
                                            flag's driver
                                            X: the multiplexer's S      1,042.0
``mux2_1``  spare_067  1,412.64, 1,022.49   A0: ``sync_pulse`` Q        121.4
                                            X: ``rebuffer2739/A``       82.0
==========  =========  ===================  ==========================  ==============

Distances are Manhattan, pin to pin, from the ECO's plan report. The nearest
free multiplexer by the script's measure, ``spare_075_mux2_0``, was passed
over: a held Metal2 wire of ``u_core.u_xbar._03981_`` crosses its A0 pin and
leaves no place for a Via1. The first route with it (``e1``) ended with a
short and a spacing fault at that pin, and the script now passes over such a
spare before routing. With the two spares taken, the farthest row point lies
169.6 um from a free ``mux2_1`` and 112.8 um from a free ``buf_4``, against
97.9 and 102.6 um in 5.0; the other kinds are unchanged.

Six nets were rerouted, on Metal2 (1,062 um), Metal3 (637 um) and Metal1
(1 um), with 162 vias: the two new nets ``sync_busy`` and ``sync_trigger``,
the trigger net ``_3386_``, the flag ``_1830_``, and the tie nets
``spare_067_lo_0`` and ``spare_114_lo_1`` that the used inputs left. The
router left no violation and no antenna fault. Every other net, and every
line of the DEF outside its nets, is byte for byte that of 5.0, which the
splice checks. The ECO's final DEF of ``full14`` equals that of ``e1`` byte
for byte.

.. image:: ../doc/eco_layout.png
   :width: 600

The picture (``make eco-picture`` on ``full14``) shows the touched wiring
alone, Metal2 red and Metal3 green, and a box round each used spare: the
buffer at the top, beside the count logic, and the multiplexer below, beside
the trigger flop.

Frozen figures
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - ``full14``
   * - ``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved``
     - at most 0
     - 0, 0, 0, 0
   * - ``nets_rerouted``
     - at most 6, the plan's nets
     - 6
   * - kept: ports, pins, pin order, outline, placement, base layers, clock
       tree; wires and vias on Metal4, Metal5, TopMetal1, TopMetal2, Via3,
       Via4, TopVia1, TopVia2
     - no change
     - 15 of 15 items with 0 changes

Masks
-----

``make mask-table`` in ``full14`` compared the 5.1 GDS with the rebuilt 5.0
GDS (the Masks chapter): 8 of 57 layers changed, all of them allowed. No net
needed a layer above Metal3.

===============  ======  ============  =============
layer            GDS     XOR (um2)     XOR polygons
===============  ======  ============  =============
Metal1           8/0     1.674         6
Metal1 fill      8/22    12.534        8
Metal2           10/0    212.300       88
Metal2 fill      10/22   590.455       324
Via1             19/0    0.314         12
Via2             29/0    5.162         143
Metal3           30/0    138.748       68
Metal3 fill      30/22   450.178       223
===============  ======  ============  =============

Every base layer, Metal4 to TopMetal2, Via3 to TopVia2 and the front-end fill
are unchanged. The table's damaged copy (one Activ fill square moved) failed
on ``Activ.filler``. The rebuilt 5.0 of ``full14`` equals the released
``full13``: its final DEF byte for byte, and its GDS on all 57 layers
(``flow/lib/mask_table.py`` with no layer allowed to change).

Timing before and after
-----------------------

The new path runs from the count flops through the flag, the buffer, 1 mm to
the multiplexer, the inverter and 5.0's 1 mm wire back to the count logic, to
``sync_out``'s D pin. Figures are on sign-off's own extraction of each layout
in ``full14`` (its parasitics read by ``make eco-timing SPEF=...``), function
mode, in ns. The shift mode reads the same paths 31 ns later at the same
hold.

======================================  ==============  ==============  ==============  ==============
endpoint or pin                         5.0 slow        5.1 slow        5.0 fast        5.1 fast
                                        setup / hold    setup / hold    setup / hold    setup / hold
======================================  ==============  ==============  ==============  ==============
``sync_out`` D                          2.884 / 1.777   0.350 / 1.777   6.488 / 0.607   5.451 / 0.607
``sync_count`` D, worst of 16           4.979 / 0.673   2.727 / 0.673   7.203 / 0.243   6.293 / 0.243
multiplexer S (new)                     \-              0.350 / 3.042   \-              5.451 / 1.185
multiplexer A0 (new)                    \-              3.200 / 1.963   \-              6.610 / 0.739
``_3739_/B``, the flag's 5.0 load       \-              2.344 / 1.443   \-              6.307 / 0.534
``acc_write`` SCD (scan link)           \-              7.771 / 0.550   \-              8.335 / 0.181
======================================  ==============  ==============  ==============  ==============

The ECO costs the ``sync_out`` path 2.53 ns of setup at the slow corner and
leaves +0.350 ns, with no hold change at any sync register. The flow's own
extraction reads the same path at +0.289 ns.

The whole design's worst slacks are unchanged, since the new path does not
set them:

=========  ======  ==========================  ==========================
mode       corner  5.0 (``full14``)            5.1 (``full14``)
=========  ======  ==========================  ==========================
function   slow    setup +0.021, hold +0.255   setup +0.021, hold +0.255
function   fast    setup +2.251, hold +0.106   setup +2.251, hold +0.106
shift      slow    setup +3.235, hold +0.247   setup +3.235, hold +0.247
shift      fast    setup +6.689, hold +0.066   setup +6.689, hold +0.066
=========  ======  ==========================  ==========================

Checks
------

``make signoff SIGNOFF_FLAGS=--record LAYOUT_THREADS=6 TOOL_THREADS=6`` on a
clean clone of d4df82d, with ``build/`` a link to an empty folder, took
10,328 s (run ``full14``). The 5.0 flow rebuilt the final DEF of ``full13``
byte for byte. Its checks passed as in ``full13`` (equivalence, 16 of 16
chains, pad check 23 of 23, floorplan check 12 of 12, spare report, case
period 12 of 12), and its sign-off ended in SIGNOFF PASS, 30 checks passed,
with every recorded figure equal to ``full13``'s row in ``runs/signoff.csv``.

The ECO then ran: the patched copies (``eco/apply.sh``), the ECO on the 5.0
database (edit 2 s, route 19 s, splice, database 1 s), its stream and fill
(184 s), the resynthesis of the patched RTL (38,544 cells), the ECO's
case-period check (12 of 12 cases, and the copy written by the 5.0 rule
failing on ``commit``), the timing reports, the equivalence proof of the
ECO's netlist against the patched RTL (44 s), the scan flush (16 of 16
chains, the cut chain failing), the pad check on the 5.1 GDS (23 of 23, four
damaged copies failing), the spare report with the used spares (16 of 16
damaged copies failing), the mask table (three damaged inputs failing) and
the ECO's sign-off:

::

    PASS  frozen       15 of 15 items passed, 651 s
    PASS  slack        42 of 42 items passed, 311 s
    PASS  faults       13 of 13 items passed, 327 s
    PASS  drc          3 of 3 items passed, 5371 s
            note: not counted: 1171 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
    PASS  goals        11 of 11 items passed, 0 s
    SIGNOFF PASS gaspeite_esc_eco: 31 passed; not applicable: rebuilt, levels, record

Its drc ran the kit's 863 rules, extra rules included. Bench 19 of 19 items,
gate-level 24 of 24, coverage 99.73% of lines and 99.50% of branches, mutants
30 of 30 and 18 of 20 (control), LVS 21 of 21, IR drop 2.02 mV (0.17%). The
equivalence (``equiv`` against the resynthesis, ``rtl`` against the patched
RTL) passed. The record wrote the ECO's figures in place of those of
release 1.1's ECO, which had the same configuration name. ``signoff/reports``
holds the excerpt.

The release run ``release13`` (``signoff run signoff/gaspeite_esc_eco.toml
--release``) on that build: SIGNOFF PASS, 32 checks passed, its record
check 19 of 19, in 3,514 s. At a release of over 10,000 cells sign-off leaves
out the kit's extra rules, which the ECO's sign-off in ``full14`` ran. Its
mutant run left the same two control survivors.

Extra DRC rules
---------------

Run ``extra50`` ran the drc check with the kit's extra rules on the 5.0 GDS
of ``full13`` (``signoff run`` with ``[decks] extra_rules = true``,
``--only drc``, 4,524 s): 863 rules, and the extra decks found no marker.
The main deck's 1,171 ``Pad.fR`` markers (670 on Metal2, 96 on each of
Metal3 to TopMetal1, 117 on TopMetal2) lie where the kit's bond pad meets its
I/O cell, inside cells that sign-off takes as black boxes, and are not
counted; the metal of the design cannot reach them, and a later full layout
would need a bond pad of its own with 7 um of exit metal. With nothing left
to fix, the ECO's configuration keeps the extra rules on, and ``full14``'s
ECO sign-off ran them on the 5.1 GDS.

Power
-----

The ECO's sign-off reads 98.34 mW on the workload at 9 ns (98.337 against
5.0's 98.335), and 8.84 mW in the clock trees and gates, within the 99.0 mW
and 11.0 mW limits. The two used spares switch now, and the other 1,896 draw
leakage only. The power estimate with the spares at no activity (design
review S3) was measured on a copy of ``full13``'s final database with its
sign-off activity: 98.568 mW, clock trees 8.953 mW, in 2,534 s, 0.23 mW above
sign-off's figure.

Development runs
----------------

Runs ``e1`` built the ECO on a copy of ``full13``'s build while the method was
written. They found the blocked pin of ``spare_075_mux2_0`` (above), showed
the equivalence proof failing where the RTL patch read ``sync_out`` while the
gates read the flag, and where the script was pointed at the other net with
the count's fan-in (``_1885_``), and showed the splice failing on a start DEF
with one moved wire and on a route off the allowed layers. Its partial
sign-off (``e1-pre``, 19 checks) passed with the worst slacks of ``full13``,
and on sign-off's own slow extraction the new path read +0.350 ns. The
equivalence and scan targets of the design commit, given the patched RTL,
synthesized and placed the 5.0 build's first stages again in ``full14``; the
scan flush then rebuilt them from the 5.0 RTL, byte for byte, so no result
changed. A later commit runs both on the build as it stands.

Not run or open
---------------

- T1, the read path at +0.225 ns (``full13``), waits for a full layout: a
  metal-only change cannot size cells, and the ECO touched no read net.
- The ECO's path from the count to ``sync_out`` keeps +0.350 ns at the slow
  corner, 2.53 ns less than 5.0's.
- The bench reaches a trigger in the pulse's last high cycle only through
  port 0's fixed 16/9 clock ratio, and does not assert that it did (E10).
  The scan case of E9 is stated and not simulated.
- The ECO's mutant run left control mutant 107 (``esc_rx_port.v:133`` stuck
  at 1) surviving, which 5.0's run proved equivalent (mutant 108); no better
  test was written.
- With two spares used, a free ``mux2_1`` lies up to 169.6 um and a free
  ``buf_4`` up to 112.8 um from a row point.
- No target writes the hand-off views from the ECO's database; ``make
  views`` writes 5.0's.
- ``make port-report``, ``clock-report``, ``bank-table``, ``worst-path`` and
  ``density`` were not run on the ECO's layout; sign-off's slack, clocks and
  density checks cover it.
- The 1,171 ``Pad.fR`` markers inside the kit's pad cells remain, as in every
  release.
