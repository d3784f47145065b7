r22: release 6.0
================

Release 6.0 builds two chips from one RTL: the 64 KB chip ``gaspeite_esc``,
laid out again, and the 32 KB derivative ``gaspeite_esc_32k`` with eight
512x64 banks on a 2,585 um die. The 5.1 sync rule is written in
``rtl/esc_regs.v`` on the count, and the design file chooses the bank depth.
The design commit is d1c73ab.

RTL and cases
-------------

``make rtl-equivalence`` proves the RTL at 64 KB equal to release 5.1's (the
RTL of 40b9066 with the ECO's sync patch): both are proved against one
netlist synthesized from 5.1's RTL, about 45 s each, and a copy with 5.0's
rule put back does not pass (the proof ends undecided). It passed in runs
``eq51``, ``full15`` and in CI.

The reference model writes the locked 64 KB cases byte for byte from one call
with a table of run periods, and the 32 KB cases at 9,000 ps, but
``throughput`` at 10,668 ps: at 9 ns its input gives 7.1 core cycles a word,
above the 6.0 goal. Both chips pass design and bench 19 of 19 on RTL, with
line rate 100%, 5.9993 core cycles a word and at most 22.985 ns of
forwarding-delay variation. The four 32 KB faults (A[15] used, two wrong row
bits, the 64 KB ID) and the five sync faults each fail the bench on a patched
copy (runs ``b32``, ``f32``). Mutants catch 30 of 30 and 20 of 20 on both
configurations (``m64``, ``m32``); the 5.1 survivors at
``esc_parser.v:213`` and ``esc_rx_port.v:133`` are proved equivalent there.

Read path
---------

Laid out from the 6.0 RTL with the 5.0 scripts, the 64 KB chip failed sign-off's
slack check (trial ``t60base``): shift hold -0.020 ns at
``u_bank6.rdata[14]``, read path +0.047 ns on bank 2. The read-data flops whose
``A_DOUT`` pin lies past their strip's end now move to that pin after global
placement and before the chains are stitched (``read_flops.tcl``). Moved at
the placement stage instead (``t60a``), they broke the chain-head window.

==================================  ==========  ============  ==========  ==============
figure (sign-off's extraction)      ``full13``  ``t60base``   ``t60a``    ``t60b``
                                    (5.0)
==================================  ==========  ============  ==========  ==============
read path, worst bank               +0.225      +0.047        +0.429      +0.439
function setup, slow                +0.021      +0.008        +0.022      +0.013
shift hold, fast                    +0.066      -0.020        -0.038      +0.028
slack check                         pass        fail          fail        pass, 42 of 42
==================================  ==========  ============  ==========  ==============

On the 32 KB chip's first complete layout (``k32``) the move put all 80 of its
flops into channel rows 11 um long, shorter than a scan flop, and
legalization threw them up to 1,001 um away. A chain head then stood 907.9 um
from its pad, and the floorplan check failed 12 of 13. A flop now moves only
where a row long enough for it lies within 20 um of its spot: 14 of the 32 KB
chip's 80 candidates move, and all 126 of the 64 KB chip's, whose global
placement stays byte for byte that of ``t60b`` (run ``rf32``).

The 32 KB die
-------------

The pad ring binds: 24 pads, 25 fillers of 1 um and two corners need
2,585 um, and a die of 2,584 um abuts an end pad to its corner. The core then
has channels of 31.70 and 26.54 um. At global route the 32 KB chip has 485
edges over capacity by 497 tracks, against 540 by 781 for 5.0, and 39, 40, 21
and 18 nets cross its north, south, east and west channels (5.0: 64, 63, 52,
46), run ``k32``.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record LAYOUT_THREADS=4 TOOL_THREADS=6
SIGNOFF_THREADS=12`` ran on a clean clone of 4bb2ac6 (run ``full15``). It
built both layouts side by side in about 15 minutes, and signed off the 64 KB chip
in SIGNOFF PASS (30 checks, sign-off run about 2,874 s). The 32 KB chip's checks
then stopped at the floorplan check, on the chain head above. The fix went
into d1c73ab, which changes no 64 KB input but the read-flop script: its
global placement is byte for byte that of ``full15``. On a clean clone of
d1c73ab (run ``full16``), both layouts were built again. The 64 KB final DEF
and netlist equal ``full15``'s byte for byte, and its GDS holds the same
elements in every cell (the fill's write order varies). ``make chip-signoff
CHIP=32k SIGNOFF_FLAGS=--record`` then signed off the 32 KB chip in SIGNOFF PASS
(30 checks, sign-off run about 2,189 s). Both chips passed the equivalence
proof, the scan flush (16 of 16 chains, a cut chain caught), the sync rule
after a shift (6 of 6, the gated copy failing 4), the four-state run, the pad
check (23 of 23, four damaged copies failing), the floorplan check (13 of 13),
the spare report (14 of 14) and the hand-off copies and their check (the
32 KB copies renamed, 13 damaged copies failing).

==============================  ==================  ==================  ==================
figure                          5.1 (``full14``)    6.0, 64 KB          6.0, 32 KB
                                                    (``full15``)        (``full16``)
==============================  ==================  ==================  ==================
die                             2,738 um            2,738 um            2,585 um
core                            4.096 mm2           4.096 mm2           3.497 mm2
utilization, final              75.5%               75.6%               62.3%
synthesized cells               38,544              38,480              38,198
placed cells                    52,331              52,739              52,347
function setup slow/typ/fast    +0.021 +1.443       +0.013 +1.440       +0.019 +1.423
                                +2.251              +2.248              +2.242
function hold slow/typ/fast     +0.255 +0.162       +0.230 +0.156       +0.252 +0.159
                                +0.106              +0.105              +0.107
shift setup slow/typ/fast       +1.310 +4.233       +1.686 +4.447       +1.653 +4.426
                                +5.720              +5.831              +5.819
shift hold slow/typ/fast        +0.247 +0.118       +0.182 +0.072       +0.185 +0.072
                                +0.066              +0.028              +0.026
read path (flow's extraction)   +0.222              +0.439 (bank 5)     +1.183 (bank 2)
power, clock power              98.34, 8.84 mW      98.68, 9.18 mW      97.84, 8.54 mW
IR drop                         0.17%               0.18%               0.15%
wire                            4.29 m              4.39 m              4.35 m
spares                          1,898 in 146        1,911 in 147        2,067 in 159
DRC, LVS                        0, 21 of 21         0, 21 of 21         0, 19 of 19
==============================  ==================  ==================  ==================

The 32 KB chip's worst setup path is the chain head ``p1_rx_data[4]`` to
``u_bank0.rdata[48]`` (``SCD``) and the 64 KB chip's ``p1_rx_data[5]`` to
``u_bank0.rdata[61]``: with the read-data flops at their pins, ten or more
of the sixteen chain heads are read-data flops. The worst register paths are
+0.404 ns (64 KB, ``u_parser.out_log_base[0]`` to a window's
``covered_q[5]``) and +0.625 ns (32 KB, ``u_xbar.held_offset[0]`` to
``out_data[50]``), on the flow's extraction (``make worst-path``). The 32 KB
spares reach 113.6 to 114.9 um, since no cluster fits the 11 um channel
rows.

The 64 KB chip's release run (``release14``, ``make release CHIP=64k`` on the
``full16`` build with ``full15``'s recorded figures, 2,793 s) ended in SIGNOFF
PASS, 31 checks, record 19 of 19. The 32 KB chip's (``release15``, ``make
release CHIP=32k`` on the same build with ``full16``'s recorded figures,
2,236 s) ended in SIGNOFF PASS, 31 checks, record 19 of 19.

Not run or open
---------------

* The 64 KB chip's release build is that of ``full15``, on a commit before
  the design commit; its layout is byte for byte that of ``full16``, on
  which the 32 KB chip was signed off. No single ``make signoff`` on d1c73ab
  ran both chips' sign-offs.
* The chain-head window is the binding margin of both chips: +0.013 ns of
  setup against +0.028 ns of shift hold (64 KB), +0.019 and +0.026 ns (32 KB).
* The 32 KB bank straps on the turned banks (design review F4) and one cell
  area basis for both plans (F3) stay open.
* The 32 KB spares reach about 114 um, above the plan's 100 um.
* The 64 KB chip's global route is 1,366 tracks over capacity (``t60b``),
  against 781 in 5.0, since the moved read-data flops and their wires crowd
  the channels; the detailed router closes with no violation.
* The bench cannot assert that the pulse's last high cycle was hit (E10);
  only the ``last_cycle_restarts`` fault shows that the ``commit`` case
  reaches it.
* ``make detour-report`` fails on the 32 KB build, where a bank pin tied
  through a tie cell and an inverter tree is not recognised.
