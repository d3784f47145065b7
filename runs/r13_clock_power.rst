r13: baseline and clock trees of release 2.0
============================================

Release 2.0 implements release 1.1's function again for less power. The locked
limits now hold ``power_mw`` to 99.0 mW and ``clock_power_mw`` to 11.0 mW on
the workload, in the function mode at the typical corner.

Baseline ``base2``
------------------

Commit e140294 folds release 1.1's RTL, bench, model and cases into
``rtl/``, ``tb/``, ``model/`` and ``tests/cases/`` and leaves the flow of
release 1.x as it was. Its whole sign-off with ``--record`` (run ``base2``,
2,172 s with the flow and its checks) passed every check but the two power
goals, which ``signoff/pending`` listed for that run::

    OPEN  goals        4 of 6 items passed, 0 s
            fail power_mw: 102.96 (at most 99) [open: baseline of release 2.0: ...]
            fail clock_power_mw: 14.388 (at most 11) [open: baseline of release 2.0: ...]
    SIGNOFF OPEN gaspeite_esc (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, record

Its equivalence proof, scan flush (16 of 16 chains, the cut chain caught),
pad check (23 of 23, four damaged copies caught) and floorplan check (11 of
11) passed. The eight ``SYNC_READ`` faults, now applied to ``rtl/``, each
failed the bench (``faults`` 8 of 8). ``make power-split`` gives its power by
group, tree level and clock (the table is in the floorplan chapter, Clock
trees). The trees and gates drew 14.39 mW, 9.13 mW of it in 2,779 leaves,
almost all ``buf_8``. The split adds up to the run's 102.957 mW, and it was
seen to fail on a copy of the run's table without the ``sdfrbpq_1`` flops
(88.161 mW against 102.957).

Trials at the tree stage
------------------------

Each trial copied ``base2``'s placement, ran the tree stage with its timing
and hold repair at 4 threads, and was judged with ``make power-estimate``
on the activity of release 1.1's sign-off run (``eco6``), whose registers,
gates and pads carry the same names. Latency and slew are the tree builder's
own figures for ``clk_core`` at the slow corner (slew in ps at the flops),
and hold is the flow's worst hold slack after the stage's repair. The estimate for ``base2``
itself was 104.04 mW with 15.17 mW in the trees.

=======  ==================================  ========  ========  ======  ==============  =====  ======
trial    change from base2                   tree mW   chip mW   leaves  latency ns      slew   hold
=======  ==================================  ========  ========  ======  ==============  =====  ======
e1       ``buf_2``, ``buf_4`` allowed        11.11     99.82     2,865   2.668 - 2.779   111    +0.050
e2       e1, slew aim 150 ps                 11.06     99.75     2,833   3.133 - 3.225   140    -0.145
e3       e2, clusters of 120 um              9.56      98.18     1,819   3.136 - 3.250   150    -0.126
e4       e1, clusters of 120 um              10.30     98.96     1,789   2.632 - 2.743   113    +0.050
e5       e1, clusters of 90 um               10.74     99.45     2,250   2.482 - 2.589   111    +0.051
e7       e1, skew limit 250 ps               10.27     98.92     2,821   2.553 - 2.756   114    +0.016
e8       e4, skew limit 250 ps               9.41      98.14     1,773   2.853 - 3.038   112    -0.023
e9       e1, clusters of 150 um              10.60     99.29     1,799   2.676 - 2.824   111    +0.026
=======  ==================================  ========  ========  ======  ==============  =====  ======

The slew aim of 150 ps (e2, e3) and the skew limit of 250 ps (e7, e8) raised
the latency at the chain heads, and hold repair could no longer pad the
scan-in paths within the function mode's 10 ns bound (RSZ-9487, the eight
endpoints that took setup slack were given back). Clusters of 150 um added
skew and saved less than 120 um. e4 met hold with the margin and saved the
most of the rest, so it was taken, routed (flow slack +0.120 ns, hold
+0.106 ns) and estimated again on its extracted wires at 98.49 mW, 9.88 mW in
the trees. Its settings were committed as 0a5d960.

Against sign-off the estimate reads about 0.5 to 1.1 mW high: 104.12 against
103.57 mW on release 1.1's layout, 104.04 at the tree stage of ``base2``
against 102.96, and 98.49 on e4's routed layout against 98.02 for ``c1``.

Candidate ``c1``
----------------

The flow of commit eaf0040 (the settings of e4) ran in the project folder, and
its whole sign-off with ``--record`` (run ``c1``, 2,229 s with the flow and
its checks) passed::

    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS gaspeite_esc: 30 passed; not applicable: frozen, rebuilt, levels, record

================================  ============  ============  ============
figure                            1.1 (eco6)    base2         c1
================================  ============  ============  ============
power, mW                         103.57        102.96        98.02
clock trees and gates, mW         14.95         14.39         9.60
flops and SRAMs, mW               15.49         15.47         15.38
logic and buffers, mW             2.33          2.29          2.22
pads, mW                          70.04         70.04         70.06
setup, func, slow, ns             0.042         0.043         0.050
setup, func, typ, ns              1.807         1.818         1.859
setup, func, fast, ns             2.788         2.802         2.857
setup, shift, slow, ns            1.400         1.940         2.012
setup, shift, typ, ns             4.713         4.973         5.060
setup, shift, fast, ns            6.318         6.519         6.596
hold, func, slow, ns              0.279         0.264         0.278
hold, func, typ, ns               0.172         0.152         0.173
hold, func, fast, ns              0.095         0.087         0.102
hold, shift, slow, ns             0.279         0.264         0.278
hold, shift, typ, ns              0.159         0.152         0.173
hold, shift, fast, ns             0.058         0.087         0.102
clk_core arrival, slow, ns        2.583         2.518         2.628
clk_core arrival, fast, ns        1.141         1.087         1.115
p0_rx_clk arrival, slow, ns       1.720         1.622         1.735
p1_rx_clk arrival, slow, ns       1.573         1.704         1.685
tx_ref_clk arrival, slow, ns      1.902         2.229         1.876
spi_sclk arrival, slow, ns        1.209         1.263         1.167
clock skew, ns                    0.311         0.288         0.317
port register skew, ns            0.182         0.155         0.066
clock slew at flops, typ, ps      35.6          36.0          70.8
wire length, um                   5,584,650     5,464,341     5,427,381
placed cells                      54,236        54,463        52,211
cell area, um2                    1,030,459     1,033,704     977,136
utilization, %                    56.3          56.4          55.4
IR drop, mV                       2.132         2.015         1.814
================================  ============  ============  ============

The table was written by ``flow/lib/run_compare.py`` from the three runs'
``report.json`` (it fails on a report that lacks a figure, as it did on a
made-up one). The power split of ``c1`` by group:

======================  =========  ======  =====  =================================
group                   base2 mW   c1 mW   cells  change
======================  =========  ======  =====  =================================
tree root and trunk     1.538      1.438     110  116 cells before
tree middle             3.465      2.312     531  674 before
tree leaves             9.133      5.601   1,789  2,779 before
clock gates             0.251      0.251     149
flops                   15.470     15.376  8,514
combinational logic     1.093      1.096
hold buffers            0.382      0.351   3,701  4,263 before
repair buffers          0.813      0.769   9,898  10,408 before
SRAMs                   0.766      0.766       8
pads                    70.045     70.057     96  48.20 mW of it in the board loads
total                   102.957    98.018
======================  =========  ======  =====  =================================

By clock, the trees and gates of ``clk_core`` fell from 11.51 to 7.42 mW,
``p0_rx_clk`` from 0.96 to 0.87, ``p1_rx_clk`` from 0.96 to 0.76,
``tx_ref_clk`` from 0.94 to 0.54 and ``spi_sclk`` from 0.02 to 0.01 mW. The
tree cells of ``c1``: 1,789 leaves (384 ``buf_2``, 707 ``buf_4``, 638
``buf_8``, 60 ``buf_16``), 531 middle cells (28 ``buf_2``, 18 ``buf_4``, 257
``buf_8``, 228 ``buf_16``) and 110 root and trunk cells (88 ``buf_16``, 20
``buf_8``, one each of ``buf_2`` and ``buf_4``), against ``base2``'s 2,687
``buf_8`` and 84 ``buf_16`` leaves. The netlist of ``c1`` has 3,701 hold
buffers, 8,840 ``rebuffer``, 813 ``fanout`` and 245 ``load_slew`` cells
(``base2``: 4,263, 8,827, 1,335 and 246).

The worst path
--------------

In every run the function mode's worst setup path is a scan-in pin to the
``SCD`` pin of its chain head, bounded to 10 ns without clock latency. The
launch is a port, 5.2 ns after its receive clock, so no clock latency counts
at either end in the function mode. The delay on it is hold padding for the
shift mode, where the input changes at 0 ns and the chain head's clock
arrives after its insertion delay. Figures below are sign-off's for the slack
and the flow's extraction for the
clock arrival at the chain head and the shift-mode hold slack, both at the
fast corner (``make worst-path PATH_FROM=... PATH_TO=...``):

=========  =================  ======================================  ======  ==========  ==========
run        from               to (``SCD`` of)                         slack   clock fast  shift hold
=========  =================  ======================================  ======  ==========  ==========
1.1, eco6  ``p0_rx_data[1]``  ``u_core.u_return.queue[2][2]``         +0.042  1.126 ns    +0.279
base2      ``p0_rx_data[1]``  ``u_core.u_rx0.u_buffer.read_data[8]``  +0.043  1.111 ns    +0.301
c1         ``p1_rx_data[3]``  ``u_core.u_regs.counters[34]``          +0.050  1.136 ns    +0.259
=========  =================  ======================================  ======  ==========  ==========

In ``c1`` the path runs from the pin (5.446 ns with the input's transition)
through the input pad (0.869 ns) and seven buffers and delay cells of the
hold and setup repairs (three ``dlygate4sd3_1``, one ``dlygate4sd2_1``,
two ``buf_1`` and a ``buf_2``, 3.30 ns) to the ``SCD`` pin at 9.617 ns,
against 9.667 ns after the setup time. At the slow corner the chain head's
clock arrives at 2.623 ns, and the shift-mode hold there has 0.744 ns of
slack, so the padding is set at the fast corner. A delay cell is 2.7 times
slower at the slow corner than at the fast one, and the clock tree 2.3 times,
which is why this path, and not a register path, is the worst. The fast-corner
shift hold keeps 0.26 to 0.30 ns with the flow's extraction in all three runs,
more than the repair's 0.05 ns margin, because the delay cells come in steps
of about 0.24 ns at the fast corner.

After the review
----------------

Two trials followed the review of the plan (design review P1 and P2), each
timed by ``signoff run --only slack`` on its own final DEF, with the
configuration's ``[files]`` pointed at the trial:

=======  ===============================================  ==========  ========  ========
trial    change                                           flow slack  setup     hold
=======  ===============================================  ==========  ========  ========
e8       e4 with a skew limit of 250 ps, routed            +0.009     +0.014    +0.062
e10      ``c1``'s routed layout, post-route setup margin   +0.112     +0.028    +0.102
         0.15 ns in place of 0.1
=======  ===============================================  ==========  ========  ========

e8's routed estimate was 97.66 mW with 8.95 mW in the trees, 0.83 mW below
e4's, but both slacks fell below release 1.1's. In e10 the repair could not
reach its margin on three endpoints (RSZ-0062), then inserted 817 hold
buffers and routed 1,608 nets again, and the worst path lost 22 ps. Neither
was taken.

Failed or left out
------------------

* The layout tool's timer could not serve the power estimate (``tools/README.rst``),
  so it runs in OpenROAD on the stage's DEF.
* The trial runner stopped once after e4's global route, on the estimate of a
  stage without a DEF's global routes, and e4 was routed again from there.
* ``make pads`` was started while ``c1``'s flow was filling its GDS, and it
  filled it again; the second GDS was written 3 s after ``c1``'s sign-off
  began. Sign-off reads the GDS in ``drc`` and ``lvs`` well after that, and
  the GDS carries the same layout, but ``c1`` is a candidate only. The
  release build (r14) was made from an empty folder.
* The pad list and bonding diagram made from ``c1``'s GDS equal those of
  release 1.x (no change to ``doc/pads.rst`` or ``doc/bonding.svg``). The
  bank table was made again on ``c1``'s layout. The views were not made from
  ``c1``.
