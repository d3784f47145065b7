r10: release 1.0
================

The hand-off added a forced start step to the testbench's ``gaps`` run, a
forwarding-delay figure to every run, a sign-off goal of 32 ns on it, the pad
list from the final GDS, the port report and the integration notes. None of
these touches the layout. A fresh clone of commit 1df94e9, with ``build/`` a
link to an empty folder, then ran ``make signoff SIGNOFF_FLAGS=--record``:
the flow from synthesis to the filled GDS (about 7 minutes on 8 layout
threads), the equivalence proof, the scan flush and the pad check of the final
layout, and the whole sign-off run ``full6`` on 4 jobs. It took 3,134 s
and ended in SIGNOFF PASS::

    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gaspeite_esc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Its final DEF and synthesized netlist are identical, byte for byte, with
those of commit 54f11e7 (runs ``full4`` and ``full5``). The GDS differs only
in the time stamps of its header. The equivalence proof found no difference,
16 of 16 chains shifted, and the pad check passed its 23 items on the GDS and
failed each of its four damaged copies on its item.

The release run ``release6``
(``signoff run signoff/gaspeite_esc.toml --release``) was made on that build
in the clone. It took 2,363 s and ended in SIGNOFF PASS::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS gaspeite_esc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``lock`` has nothing to compare in a clone outside the project's folder.
In the project's folder ``signoff lock`` passed, and so did the function
checks (``make signoff-function``: lock, design, bench, coverage and
mutants) on the same RTL, testbench and limits.

Figures
-------

=================================  ===================  ===================
figure                             ``full4`` (r08)      ``full6``
=================================  ===================  ===================
setup, function, slow              +0.042 ns            +0.042 ns
setup, shift, slow                 +1.406 ns            +1.406 ns
hold, function, fast               +0.095 ns            +0.095 ns
hold, shift, fast                  +0.058 ns            +0.058 ns
power, workload, typical           103.56 mW            103.56 mW
cells at synthesis (sign-off)      38,152               38,152
forwarding delay variation         not measured         16.0 to 23.2 ns
forced start delay variation       no such step         47.6 ns
=================================  ===================  ===================

The forwarding-delay variation is the smallest and the largest over the
twelve runs of the largest variation within a delay segment, for frames
received after five or more idle beats. The forced start step of ``gaps``
holds back 13 starts a path, exactly the 13 that it requires.

Other runs
----------

``make views`` in the clone, after the release run, wrote every hand-off
view from that build in 44 s: GDS, LEF, netlist, SDC, and Liberty and SPEF at
the slow, typical and fast corners, one session a corner. The first entry of
the clock-to-output table of ``p0_tx_data[0]`` reads 6.83 ns slow, 4.22 ns
typical and 2.91 ns fast, so no view carries another corner's delays. The kit's antenna deck, made stricter so that
a diode joined only by a higher metal does not count, found no marker on the
final GDS in 1,317 s. ``make ci`` on a clean clone with an empty ``HOME``
passed its seven steps in 400 s (commit 1df94e9).

Not run
-------

Sign-off's own notes name what it leaves out: the kit's extra DRC rules (a
release of over 10,000 cells), the inside of the kit's pads, bond pads and
SRAMs (black boxes in DRC and LVS), glitch power (activity from a simulation
without cell delays), the pads' own current and the I/O supplies in the IR
drop, and antenna values of the bond pads' and output pads' inputs (none in
their LEF). The clock, port and bank reports were made on the layout of
commit 54f11e7, which this build repeats byte for byte in its DEF.
