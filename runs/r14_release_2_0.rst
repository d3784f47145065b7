r14: release 2.0
================

A fresh clone of commit cc93d3e, with ``build/`` a link to an empty folder,
ran ``make signoff SIGNOFF_FLAGS=--record``. It took 2,747 s and ended with
exit 0.

The flow rebuilt the chip from synthesis to the filled GDS. Its synthesized
netlist and its final DEF are identical, byte for byte, with those of run
``c1`` in the project folder (DEF sha256 3bcee7f6...), so every report made
on ``c1``'s layout (bank table, clock report, port report, pad list, worst
path, tree margins and the layout picture) holds for the release. The
equivalence proof found no difference, 16 of 16 chains shifted and the cut
chain failed, the pad check passed its 23 items and failed each of its four
damaged copies, and the floorplan check passed 11 of 11 items. The sign-off
run ``full8`` ended in SIGNOFF PASS with its figures recorded, equal to
those of ``c1`` in every figure of the comparison below::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       8 of 8 items passed, 92 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gaspeite_esc: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

The release run on that build, ``release8`` (``signoff run
signoff/gaspeite_esc.toml --release``), took 1,900 s and ended in SIGNOFF
PASS within the record just written::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS gaspeite_esc: 30 passed; not applicable: lock, frozen, rebuilt, levels

``make views`` then wrote the GDS, LEF, netlist, SDC, and Liberty and SPEF at
slow, typical and fast, one session a corner. The fast view's
``p0_tx_data[0]`` clock-to-output starts at 2.84 ns against 6.69 ns in the
slow view, so no corner is mixed. ``signoff lock`` passed in the project
folder.

After the design commit, one comment in the flow settings changed. The same
clone, moved to commit ec2ddb5, ran ``make gds`` again from synthesis in
226 s, and its final DEF is identical, byte for byte, with ``full8``'s
(sha256 3bcee7f6...).

================================  ============  ============  ============
figure                            1.1 (eco6)    base2         2.0 (full8)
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
clock skew, ns                    0.311         0.288         0.317
port register skew, ns            0.182         0.155         0.066
clock slew at flops, typ, ps      35.6          36.0          70.8
wire length, um                   5,584,650     5,464,341     5,427,381
placed cells                      54,236        54,463        52,211
cell area, um2                    1,030,459     1,033,704     977,136
utilization, %                    56.3          56.4          55.4
IR drop, mV                       2.132         2.015         1.814
================================  ============  ============  ============

The worst setup path of the function mode is that of ``c1`` (run record
r13): ``p1_rx_data[3]`` to the ``SCD`` pin of the chain head
``u_core.u_regs.counters[34]``, +0.050 ns, against release 1.1's
``p0_rx_data[1]`` to ``u_core.u_return.queue[2][2]`` at +0.042 ns.
``make power-split`` on ``full8`` gives the same groups as on ``c1`` to the
microwatt. ``signoff/reports/full8_excerpt.txt`` and
``release8_excerpt.txt`` have both runs.
