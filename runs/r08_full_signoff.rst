r08: clock-gated chip, whole sign-off with record
=================================================

The whole sign-off run ``full4`` (both modes, three corners, 4 jobs, 2,965 s)
was made with ``--record`` on the GDS of commit 54f11e7, the layout of run
r07 after the clock tree fix. Every check passed but ``record``, which failed
only because ``signoff/pending`` still held its row with nothing failing
under it::

    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row gaspeite_esc:record: remove the row
            note: 15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL gaspeite_esc (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The row was removed and ``runs/signoff.csv`` committed (commit 17af60f). The
run ``full5`` that followed on the same GDS, without ``--record`` (commit
17af60f, about 41 minutes), compared the figures with that file and ended in
SIGNOFF PASS, 30 checks passed and four with nothing to judge
(``signoff/reports/full5_excerpt.txt``). Its figures equal those of
``full4``.

Figures
-------

=================================  ===================  ===================
figure                             ``full1`` (r05)      ``full4``
=================================  ===================  ===================
setup, function, slow              +0.062 ns            +0.042 ns
setup, shift, slow                 +2.173 ns            +1.406 ns
hold, function, fast               +0.098 ns            +0.095 ns
hold, shift, fast                  +0.098 ns            +0.058 ns
power, workload, typical           127.96 mW            103.56 mW
clock tree power                   not read             14.94 mW
cells at synthesis (sign-off)      50,055               38,152
clock gates, flops behind them     8, 0                 149, 5,380 (63.2%)
cell area                          1,065,100 um2        1,030,224 um2
utilization                        57%                  56.3%
wire length                        5,691,700 um         5,579,524 um
clock skew (sign-off figure)       not read             0.311 ns
IR drop, VDD                       pass                 2.13 mV (0.18%)
DRC, LVS                           3,524 markers, 22    0, 22 of 22
                                   of 22
mutants, all and control draws     29 of 30, 17 of 20   100%, 95%
coverage, lines and branches       99.4%, 99.0%         99.7%, 99.5%
=================================  ===================  ===================

Power fell by 24.4 mW on the same workload. Of the 103.56 mW the pads take
70.04 mW, the clock trees 14.94 mW and the SRAMs 0.77 mW. ``full1``'s split
was not read, so the share of the fall in each part is not known. The one surviving
mutant of the control draw (``rtl/esc_parser.v:213``, the parser overrun at
the end word) is listed in the testbench's Limits section.

Insertion delay and skew of every clock at the slow and fast corners are in
the integration notes, from ``make clock-report`` on this layout. Sign-off's
mean insertion of ``clk_core`` is 2.582 ns at the slow corner and 1.141 ns at
the fast one.

Not run
-------

``frozen``, ``rebuilt``, ``levels`` and ``faults`` had nothing to judge (no
frozen table, no listed rebuilt view, no hardened block, no listed fault).
The DRC ran without the kit's extra rules, as the sign-off does for designs of
over 10,000 cells, and treats the SRAMs, pads and bond pads as black boxes.
