r16: release 3.0
================

A fresh clone of commit 2b8e986, with ``build/`` a link to an empty folder,
ran ``make signoff SIGNOFF_FLAGS=--record``. It took 2,135 s and ended with
exit 0.

The flow rebuilt the chip from synthesis to the filled GDS. Its final DEF is
identical, byte for byte, with those of ``d1`` and ``d2`` in the project
folder (sha256 5e9ddb46...), so every report made on ``d2``'s layout (bank
table, clock report, port report, pad list, worst paths, density and the
layout picture) holds for the release. The equivalence proof found no
difference, 16 of 16 chains shifted and the cut chain failed, the pad check
passed its 23 items and failed each of its four damaged copies, and the
floorplan check passed 11 of 11 items. The sign-off run ``full9`` ended in
SIGNOFF PASS with its figures recorded::

    PASS  drc          3 of 3 items passed, 1629 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       8 of 8 items passed, 91 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gaspeite_esc: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

The release run on that build, ``release9`` (``signoff run
signoff/gaspeite_esc.toml --release``), took 1,782 s and ended in SIGNOFF
PASS within the record just written::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS gaspeite_esc: 30 passed; not applicable: lock, frozen, rebuilt, levels

``make views`` wrote the GDS, LEF, netlist, SDC, and Liberty and SPEF at
slow, typical and fast, one session a corner. The fast view's
``p0_tx_data[0]`` clock-to-output starts at 2.87 ns against 6.83 ns in the
slow view, so no corner is mixed. The timing models now read the extraction
scaled by corner, as the routed stages do since release 3.0, and the views
folder keeps only the nominal extraction. ``signoff lock`` passed in the
project folder. A second fresh clone of the same commit ran ``.ci/run`` with
an empty ``HOME``: 7 of 7 steps passed in 441 s.

After the design commit, the commits up to the release change documents,
records, excerpts, the tool table and the ``views`` target, whose script no
stage of the layout reads, so the release commit rebuilds the same layout.

Before and after
----------------

Release 2.0's figures are those of ``full8``. Global route and the worst
register path come from the flow (run records r14 and r15).

========================================  ======================  ======================
figure                                    2.0 (``full8``)         3.0 (``full9``)
========================================  ======================  ======================
die, um                                   3,077 x 3,077           2,738 x 2,738
die area, um2                             9,467,929               7,496,644
core area, um2                            5,577,150               4,096,371
utilization, final, %                     55.4                    75.0
cell area, um2                            977,136                 959,123
placed cells                              52,211                  50,435
wire length, um                           5,427,381               4,243,712
global route, edges over adjusted         1,155 by 2,708 tracks,  795 by 1,221 tracks,
capacity                                  centre of the crossbar  mouths of the north and
                                                                  south channels
router violations                         0                       0
power, mW                                 98.02                   96.39
clock trees and gates, mW                 9.60                    8.11
pads, mW                                  70.06                   70.07
setup, func, slow / typ / fast, ns        +0.050 / +1.859 /       +0.593 / +2.207 /
                                          +2.857                  +3.101
setup, shift, slow / typ / fast, ns       +2.012 / +5.060 /       +2.594 / +5.392 /
                                          +6.596                  +6.795
hold, func, fast / typ / slow, ns         +0.102 / +0.173 /       +0.103 / +0.190 /
                                          +0.278                  +0.307
hold, shift, fast / typ / slow, ns        +0.102 / +0.173 /       +0.103 / +0.190 /
                                          +0.278                  +0.307
worst setup path, function mode           ``p1_rx_data[3]`` to    ``p1_rx_data[4]`` to
                                          ``u_core.u_regs.``      ``u_core.u_regs.``
                                          ``counters[34]/SCD``    ``win_stop_bit[11]/SCD``
worst register path, slow, ns             +0.814, 11 levels       +1.015, 19 levels
clk_core mean arrival, slow / fast, ns    2.628 / 1.115           2.088 / 0.901
clock skew, ns                            0.317                   0.178
port register skew, ns                    0.066                   0.064
clock slew at flops, typ, ps              70.8                    69.6
logic cells                               27,506                  27,338
flops and clock gates                     8,663                   8,663
tree cells                                2,430                   1,975
hold buffers                              3,701                   3,170
repair buffers                            9,898                   9,278
fill cells                                185,142                 80,475
IR drop, VDD, mV                          1.814                   1.724
DRC violations                            0                       0
bond wires, um                            1,512 to 1,945          1,682 to 2,179
========================================  ======================  ======================

The worst register paths are those of run record r15, read on sign-off's own
extraction of each layout. Cells by class are counted by instance name as in
r15, and the tree cells by ``make power-split`` (clock gates aside). The 2.0
bond wires were read by ``make pads`` with the present lead frame model from
a rebuild of commit cc93d3e, whose final DEF equals ``full8``'s (sha256
3bcee7f6...). ``signoff/reports/full9_excerpt.txt`` and
``release9_excerpt.txt`` have both runs.

Not run
-------

No second placement seed was tried. The kit's extra DRC rules, which hold the
pad rules, are not run at sign-off, as in every release.
