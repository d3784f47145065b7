r18: release 4.0
================

A fresh clone of commit aedadaf, with ``build/`` a link to an empty folder,
ran ``make signoff SIGNOFF_FLAGS=--record``. It took 2,440 s and ended with
exit 0.

The flow rebuilt the chip from synthesis to the filled GDS. Its final DEF is
identical, byte for byte, with candidate ``E``'s and with that of run
``full10``, the clean rebuild of commit e14ad05 (sha256 a5f0be96...). The
equivalence proof found no difference, 16 of 16 chains shifted and the cut
chain failed, the pad check passed its 23 items and failed each of its four
damaged copies, the floorplan check passed 12 of 12 items, and the two bench
cases written at 9 ns passed. The sign-off run ``full11`` ended in SIGNOFF
OPEN, with its figures recorded::

    OPEN  coverage     1 of 2 items passed, 95 s
    OPEN  bench        17 of 19 items passed, 98 s
    OPEN  mutants      0 of 1 items passed, 1296 s
    OPEN  gatesim      20 of 24 items passed, 1430 s
    PASS  drc          3 of 3 items passed, 1942 s
    OPEN  faults       7 of 8 items passed, 110 s
    SIGNOFF OPEN gaspeite_esc (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, faults; not applicable: lock, frozen, rebuilt, levels, record

Every open item is a row of ``signoff/pending`` and follows from one cause.
The locked cases of the bench runs ``commit`` and ``resets_rx`` were written
by a case generator that counts in 10 ns core cycles when a case sets no
period of its own. A ``sync_out`` pulse that a second trigger extends lasts
a time in ns, so at 9 ns it counts more cycles than the case expects::

    ERROR 280551.4 ns sync_out: pulses of 302 to 302 cycles, expected 279 to 285
    ERROR 576009.4 ns sync_out: pulses of 522 to 522 cycles, expected 350 to 500

The synthesized and final netlists fail the same way from every start.
Coverage and the mutant draw stop at the first failing run, and the fault
``sync_read_not_reset``, which only ``resets_rx`` caught, no longer turns a
passing item into a failing one. The same two cases, written by the same
generator with the core period of ``design.json`` (``make bench-period``),
pass on the RTL at 9 ns, and fail with that fault planted (two errors, a
``CONTROL`` read and the pulse count). Regenerated at 10 ns they equal the
locked cases file for file, so the period is their only difference.

The release run on that build, ``release10`` (``signoff run
signoff/gaspeite_esc.toml --release``), took 2,221 s and ended in SIGNOFF
FAIL, since a release run allows nothing open. Its record check passed 19 of
19 figures within 2% of those just written, and every other check judged as
in ``full11``::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL gaspeite_esc (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, faults; not applicable: lock, frozen, rebuilt, levels

``make views`` wrote the GDS, LEF, netlist, SDC, and Liberty and SPEF at
slow, typical and fast, one session a corner. The bank table, pad list,
clock and port reports, tree margins, density, power split and layout picture
were made on this build. ``signoff lock`` passed in the project folder. A
clone of commit aedadaf ran ``.ci/run`` with an empty ``HOME``: 8 of 8 steps
passed, in 289 s of steps.

Before and after
----------------

Release 3.0's figures are those of ``full9`` (10 ns), release 4.0's those of
``full11`` (9 ns). Endpoints within 0.5 ns count function-mode setup at the
slow corner on sign-off's extraction (``make period-survey``; 3.0 read on the
extraction of run ``t30_9``, which is of the same layout).

========================================  ======================  ======================
figure                                    3.0 (``full9``, 10 ns)  4.0 (``full11``, 9 ns)
========================================  ======================  ======================
setup, func, slow / typ / fast, ns        +0.593 / +2.207 /       +0.018 / +1.423 /
                                          +3.101                  +2.242
setup, shift, slow / typ / fast, ns       +2.594 / +5.392 /       +3.592 / +5.677 /
                                          +6.795                  +6.846
hold, func, fast / typ / slow, ns         +0.103 / +0.190 /       +0.106 / +0.181 /
                                          +0.307                  +0.315
hold, shift, fast / typ / slow, ns        +0.103 / +0.190 /       +0.079 / +0.155 /
                                          +0.307                  +0.315
worst setup path, function mode           ``p1_rx_data[4]`` to    ``p0_rx_data[0]`` to
                                          ``u_regs.``             ``u_tx0.``
                                          ``win_stop_bit[11]``    ``tx_data[1]`` (SCD)
                                          (SCD)
worst register path, slow, ns             +1.015, 19 levels,      +0.067, 24 levels,
                                          latency 2.278 / 1.946   latency 2.207 / 1.900
                                          (``held_offset[7]`` to  (``held_offset[4]`` to
                                          ``out_data[58]``)       ``out_data[22]``)
SRAM read (capture) slack, slow, ns       +1.300 (at 9 ns:        +0.298
                                          +0.300)
endpoints within 0.5 ns, setup            0                       228
power, mW                                 96.39                   98.17
clock trees and gates, mW                 8.11                    8.63
pads, mW                                  70.07                   70.06
cell area, um2                            959,123                 970,123
placed cells                              50,435                  52,801
logic cells                               27,338                  27,648
flops and clock gates                     8,663                   8,663
tree cells                                1,975                   1,967
hold buffers                              3,170                   5,197
repair buffers                            9,278                   9,315
fill cells                                80,475                  80,219
wire length, um                           4,243,712               4,318,848
global route, edges over adjusted         795 by 1,221 tracks,    898 by 1,198 tracks,
capacity                                  mouths of the north     crossbar centre and the
                                          and south channels      south-west corner
router violations                         0                       0
IR drop, VDD, mV                          1.724                   1.914
DRC violations                            0                       0
========================================  ======================  ======================

The 3.0 read slack at 10 ns is 9 ns's +0.300 plus the 1 ns of period. Cells
by class are counted by instance name as in r15, tree cells by ``make
power-split``. The most congested region is read from the global route's
congestion report in 200 um tiles: the tiles at (600, 600) and (1200, 1200)
um hold the most overflow in 4.0. ``signoff/reports/full11_excerpt.txt`` and
``release10_excerpt.txt`` have both runs.

Not run
-------

The kit's extra DRC rules, which hold the pad rules, are not run at sign-off,
as in every release. The second placement seed was taken to global route
only (r17). Coverage and mutants were not measured at 9 ns.
