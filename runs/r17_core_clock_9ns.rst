r17: the 9 ns core clock
========================

Release 4.0 runs ``clk_core`` at 9 ns on the floorplan, die and pads of
release 3.0. The constraints chapter (The 9 ns core clock) has the plan,
made from release 3.0's layout timed at 9 ns (run ``t30_9``). Each
candidate below was built from synthesis to the filled GDS at 8 threads
(``A``, ``F`` and ``S2`` at 6 or 8 in a work tree of their own) and judged
by sign-off's timing and power checks (``signoff run --only
parasitics,slack,power,...``, one run a candidate, named ``t`` and the
candidate's letter).

Candidates
----------

Slacks are sign-off's, in ns, at the slow corner for setup and the fast
corner for hold. Power is sign-off's workload at 9 ns.

=========  ==============================================  =========  =========  =========  ==========  ==========
run        change                                          setup,     hold,      hold,      power, mW   clock
                                                           func       func       shift                  power, mW
=========  ==============================================  =========  =========  =========  ==========  ==========
``t30_9``  release 3.0's layout, 9 ns constraints          -0.407     +0.103     +0.103     98.31       8.79
``A``      3.0's flow and settings at 9 ns                 +0.021     +0.096     -0.051     98.37       8.80
``B``      chain heads at the flop nearest the scan-in     +0.067     +0.085     +0.005     98.27       8.78
           pad
``C``      ``B``, cut resistance of the technology LEF,    +0.047     +0.104     +0.051     98.17       8.63
           hold margin 0.1 ns, 0.07 ns at the chain heads
``D``      ``C`` with the post-route setup margin 0.03 ns  +0.047     +0.103     +0.052     98.18       8.63
           (commit 9df2bc6)
``E``      ``D`` with 0.08 ns at the chain heads and a     +0.018     +0.106     +0.079     98.17       8.63
           post-route setup margin of 0 (commit e14ad05)
``F``      ``E`` with the north and south channels held    not timed  not timed  not timed  not timed   not timed
           to 50% cell density
``S2``     ``D`` at placement seed 2, to global route      flow only  flow only  flow only  estimate    estimate
=========  ==============================================  =========  =========  =========  ==========  ==========


Scan-in bounds and the chain heads
----------------------------------

At 9 ns, 15 of the 16 scan-in bounds failed on 3.0's layout, by up to 0.41
ns. The path from ``p1_rx_data[4]`` to ``u_core.u_regs.win_stop_bit[11]``
(SCD) shows why::

     5.2000  input external delay
     6.3102  u_pad_p1_rx_data_4/p2c (sg13g2_IOPadIn)
     7.5337  hold16968/X (sg13g2_buf_1)         three delay cells, one buffer
     8.7836  hold14181/X (sg13g2_dlygate4sd3_1) 161 fF of wire across the core
     8.4398  data required time (9.0000 max_delay, -0.5602 setup)
    -0.4066  slack (VIOLATED)

The chain head lay across the core from its pad, and the same path carries
the shift mode's hold padding. ``B`` starts each chain at the flop of its
clock nearest its scan-in pad: the ``clk_core`` heads now stand 509 to 535
um from their pads, behind the banks, and the receive, SPI and transmit
heads 138 to 809 um. The floorplan check makes this an item (heads within
900 um), which 3.0's placement fails six times, up to 2,466 um.

``B`` met setup, but sign-off read the shift mode's hold at the chain heads
0.07 ns worse than the flow (+0.005 ns against +0.075 ns). The difference lay
in the clock tree's wires: the platform's RC script sets 2 ohm per cut, and
the technology LEF, with which sign-off extracts, 20 ohm. One tree net read
502 ohm in the flow against 900 ohm at sign-off, and the clock reached a
chain head at the fast corner 0.08 ns later at sign-off. From ``C`` on, the
flow sets the technology LEF's cut resistance after the RC script, and its
fast hold at the chain heads lies within 7 ps of sign-off's.

The chain heads' window is narrow: the scan-in bound leaves about 2.3 ns of
slow-corner delay after the receive budget, the pad and the setup time, and
the shift mode's hold needs about 0.75 ns at the fast corner, which the
delay cells give at 2.9 times that at the slow corner. Sign-off's windows
on ``D`` ran from 0.15 to 0.38 ns of slow-corner delay. ``C`` and ``D``
left the heads at +0.051 ns of hold because the post-route repair kept 0.1
and 0.03 ns of setup margin, which the smallest hold buffer (0.12 ns at the
slow corner) did not fit into. ``E`` repairs to 0 ns of setup with 0.08 ns
of hold margin at the heads and reaches +0.079 ns of hold and +0.018 ns of
setup.

Candidate ``A``
---------------

``A`` is release 3.0's flow and settings with the 9 ns constraints and no
other change. The flow's repair met setup by padding the scan-in paths less,
and its own report read +0.014 ns of setup and +0.012 ns of shift-mode hold
at the fast corner. Sign-off (run ``tA``) read the hold at -0.051 ns, with 8
endpoints missing at the fast corner and 2 at the typical one, all of them
chain heads (worst ``p1_rx_data[6]`` to ``u_core.u_regs.win_start_bit[6]``),
which is the cut resistance's 0.07 ns seen the other way round.

Channels
--------

The floorplan has a channel at each corner of the pinwheel, between a pair's
first bank and the end of the bank before it, and the north and south pairs
stand a halo apart. ``make detour-report`` on ``E`` (sign-off's slow
extraction) follows every bank path through its buffers. None of the 1,640
nets that touch a bank detours, nor any request path under 1 ns of slack.
Of the 4,346 nets that carry a setup path under 1 ns, these have wire in the
channels:

=========  =================================  ====  ===========  ===========  =======
channel    between                            nets  wire, um     worst        detours
                                                                 slack, ns
=========  =================================  ====  ===========  ===========  =======
north      bank 1's east end, bank 2          74    7,279        +0.316       1
east       bank 3's south end, bank 4         58    5,762        +0.334       0
south      bank 5's west end, bank 6          82    6,032        +0.022       2
west       bank 7's north end, bank 0         75    6,298        +0.170       1
north gap  banks 0 and 1                      4     1,346        +0.019       1
south gap  banks 5 and 4                      0     0            none         0
=========  =================================  ====  ===========  ===========  =======

Most are return wires of the turned banks and their inverters. The detours
are the return paths of bank 6's ``A_DOUT[18]`` and ``A_DOUT[19]`` (911
and 930 um on their last net, against 213 and 224 um between its pins, slack
+0.300 and +0.298 ns) and bank 2's ``A_DOUT[20]`` (958 against 242 um,
+0.344 ns), whose repair inverters stand in the channel while the wire to the
read-data flop leaves it, a receive pad wire in the west channel (1.57
times, +0.170 ns) and a pad branch in the north gap (1.32 times, +0.073 ns).
The worst paths through the channels are the scan-in bounds of pad wires
(+0.019 to +0.025 ns), which do not detour. Every detour meets 9 ns, and the
three return paths are the worst SRAM read paths of ``E``.

On ``D`` the same read paths had only +0.054 ns: there the repair left a
``buf_1`` or an ``inv_2`` and ``inv_1`` pair to drive 300 to 436 um of wire
to the read-data flops of banks 0, 2, 4 and 6, and no margin keeps it from
doing so (review finding T1 in the design review).

``F`` tried to free the channels' tracks with a 50% density limit over their
rows. Its global route had 1,040 edges over the adjusted capacity by 1,685
tracks against ``E``'s 898 by 1,198, and the overflow inside the two
channels rose from 252 to 435 tracks in the north and from 265 to 501 in
the south, so it was stopped after global route and the channels keep their
rows, as in 3.0.

Second placement seed
---------------------

``S2`` is ``D`` at placement seed 2, taken to global route, against ``D`` at
seed 1. Slacks are the flow's (global route extraction, its own margins
included), power the estimate at global route on ``tD``'s activity.

==============================================  ==================  ==================
figure                                          seed 1 (``D``)      seed 2 (``S2``)
==============================================  ==================  ==================
setup after global placement, ns                +0.486              +0.375
setup after detailed placement, ns              +0.480              -0.757 (1)
setup after the clock tree, ns                  +0.014              +0.002
setup at global route before / after repair     +0.057 / +0.010     +0.011 / +0.001
hold with margins after repair, ns              -0.077              -0.260
edges over adjusted capacity                    936 by 1,230        659 by 1,013
                                                tracks              tracks
power estimate, mW                              98.72               98.73
clock trees and gates, estimate, mW             9.07                9.11
==============================================  ==================  ==================

(1) The recovery bound from ``rst_n`` to ``u_core.u_rx1.beat_data[*]``
before the reset buffer tree exists. After the tree it meets.

Setup at global route differs by 9 ps and power by 0.01 mW, so the layout
does not rest on a lucky draw. Seed 2 leaves more hold work after global
route (a chain head whose setup window stops the repair) and less overflow.
Seed 2 was not routed or signed off.

Not run
-------

``F`` and ``S2`` were not routed or timed at sign-off. Useful skew on the
bank clocks was not tried: an earlier bank clock would gain the read path
about 0.14 ns (the buffer after each bank's clock gate) for request setup,
which has 6 ns to spare, but ``E``'s read path met with +0.298 ns. The read
data flops got no setup margin of their own. No RTL change was needed.
