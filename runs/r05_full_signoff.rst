r05: routed chip, GDS and the first whole sign-off
==================================================

The flow was run from synthesis to the filled GDS at commit d378b38, on the
outline of the RTL freeze, and the whole sign-off run ``full1`` (both modes,
three corners) was made on it. The build takes about ten minutes on 8
threads: synthesis 13 s, floorplan 22 s, global placement 49 s, detailed
placement 23 s, clock trees 71 s, global route 54 s, detailed route 65 s,
final ECO and extraction 41 s, stream, seal ring and fill about 4 minutes.
The sign-off run took 4,421 s on 4 jobs.

Outline
-------

The die is square and sized from the standard-cell area of synthesis at six
windows (795,055 um2) and the eight banks, at the starting 52% core
utilization:

==========================  ================================
die                         3,077 by 3,077 um
core                        2,364.48 by 2,358.72 um, from (356.16, 359.10)
utilization, legalized      55.3% (floorplan check on the placed DEF)
utilization, final          57% (cells, banks, tree and repair buffers)
cell area, final            1,065,100 um2 (sign-off ``cell_area_um2``)
==========================  ================================

Figures
-------

=================================  ==========================================
figure                             value (run full1 unless named)
=================================  ==========================================
worst setup slack, both modes      +0.062 ns (TNS 0)
worst hold slack, both modes       +0.098 ns
global route overflow              0 against the real capacity (1,254 gcell
                                   edges over the adjusted capacity, all with
                                   free tracks)
router DRC after detailed route    0 (flow report ``route.drc.rpt``)
sign-off DRC                       3,524 markers, all fill spacing
LVS                                pass, 22 of 22
power                              127.96 mW
wire length                        5,691,700 um
cells at synthesis                 50,055 (sign-off ``synth_cells``; the
                                   flow's count without buffers is 49,973)
=================================  ==========================================

Every check passed but ``drc`` and ``record``. The electrical misses of the
trial before this one (seven slew pins on the receive buffer's reset at
2.539 ns against 2.507 ns, four load pins) were cleared by a slew and load
repair in the routed-design ECO ahead of hold repair; the quick run
``quick1`` on the same layout showed electrical 19 of 19 before ``full1``.

The flow's own final timing report reads -2.926 ns on the scan-in paths from
the receive data pins, because its extraction gives each port net the bond
pad's metal (about 1.85 pF) that sign-off does not count. Sign-off's slack is
the figure of record.

What failed and its fix
-----------------------

``drc`` found 3,524 markers on nine fill rules (AFil.c1, GFil.d, M1Fil.c to
M5Fil.c, TM1Fil.c, TM2Fil.c), all between x or y of 29 and 37 um from a die
edge. The merged seal ring has two holes: the chip inside it, and a slot
between its outer Metal-stack ring and the inner rings. The fill script took
every hole as fill area, so fill landed in that slot against the ring. The
fill now takes only the innermost hole and keeps 6 um from every ring
shape. Run ``drc2`` (``--only drc``, 2,428 s on 8 jobs) passed DRC on the refilled GDS, 3 of 3 items.

``record`` fails until a whole run is made with ``--record`` and
``runs/signoff.csv`` is committed.

Mutant survivors in ``full1``: 16, 98, 99 and 107, each in logic that no run
can reach, as the testbench's Limits section lists.
