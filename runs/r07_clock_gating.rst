r07: clock gating of the register groups
========================================

Only the eight bank clocks were gated. Every other register group that loads
under a shared enable held its value through a feedback multiplexer. The
synthesis script was tried with clock-gate inference (gate
``sg13g2_slgcp_1``, at least eight bits) with and without the register
policy, kept hierarchy and the reset option, and none was inferred (the
synthesis log is excerpted in the tools' notes). The gates were therefore written in the RTL through
``esc_clock_gate`` (commit 4c1a9d9), one for each group of eight or more
flops, with the group's load condition as enable and ``scan_en`` as test
enable. The specification's clocking section gives the rule and the groups.

Synthesis and gates
-------------------

===============================  =============  =============
figure                           before         after
===============================  =============  =============
cells, synthesis estimate        50,077         38,174
cells, flow count by unit        49,973         38,070
registers                        8,512          8,512
clock gates                      8              149
flops behind a gate              0              5,380 (63.2%)
setup estimate at synthesis      +0.25 ns       +0.009 ns
===============================  =============  =============

The gated share is counted in the final database by ``make clock-report``,
which follows each flop's clock net back through the tree to a gate. The
11,900 cells that went are the hold multiplexers. All twelve bench runs pass
on the gated RTL, the placed and the final netlists are proved equal to the
RTL (with ``scan_en`` and ``test_mode`` at 0), and the scan flush of the final
netlist shifts all sixteen chains with the gates in test enable.

Gates of flops that are reset through a reset synchronizer also open while
that reset is asserted. The first bench run without this failed in
``errors`` and ``commit``: the synchronized reset can start low in
simulation with no falling edge, and a closed gate then never loaded the
reset value of ``SYNC_LENGTH``.

Layout
------

The flow took about 5 minutes to the final database on 8 threads (synthesis
6 s, global placement 26 s, clock trees 36 s, global route 30 s, detailed
route 25 s, final ECO 28 s) and 2 minutes more to the filled GDS. Worst setup
slack by stage at the slow corner: global placement -0.590 ns, detailed
placement -0.095 ns, after the trees +0.012 ns, global route +0.006 ns, with
no overflow and no router DRC.

The first routed layout failed two checks of ``signoff run --only
slack,electrical`` (run ``cg_slack``)::

    fail slew/func/slow_1p08V_125C: 61 pins over; worst
      u_core.u_tx0.u_buffer.read_data[57]$_DFF_PN0_/SCE 3.03 ns (at most 2.507)
    fail setup/func/slow_1p08V_125C: -0.053848 ns (at least 0),
      p1_rx_data[5] to u_core.u_regs.win_phys[18]$_DFF_PN0_/SCD; 5 of 18300
      endpoints miss

The slew misses were on one branch of the ``scan_en`` tree, which now also
feeds 149 gates: a 1x buffer drove 0.42 pF across 460 um. Both modes hold
``scan_en`` constant, and the flow's timer then gives the net no slew (0.40 ns
read, 2.68 ns with the case analysis lifted), so no repair saw it. The setup
miss is a scan-in bound in function mode, whose hold delay chain for shift
mode leaves a window of about 0.1 ns, and which the flow read 56 ps better
than sign-off. The routed-design ECO now repairs slew and load with the case
analysis of ``scan_en`` and ``test_mode`` lifted, at a 25% margin, and
repairs setup with a 0.1 ns margin ahead of hold (commit 6feab62).

=======================  =================  ==================
figure                   ``cg_slack``       ``cg_slack2``
=======================  =================  ==================
setup, worst             -0.054 ns          +0.054 ns
hold, worst              +0.047 ns          +0.060 ns
slew pins over           61                 0
flow's final setup       +0.002 ns          +0.051 ns
=======================  =================  ==================

Two whole runs on this layout were stopped once they had failed:

* ``full2`` (commit 6feab62): ``gatesim`` failed ``resets_tx`` on the final
  netlist from every start state. The bench's scan step shifts zeros from the
  scan-in pins, but the receive streams had ended before it with data on the
  pins, and no beat cleared them, so eight chains filled with the stale
  values. The RTL ties the scan data low and hid it. The bench now drives the
  scan-in pins to 0 when the step starts (commit e3934df), and the final
  netlist then passed that run from seeds 1 to 3 and from all ones.
* ``full3`` (commit e3934df): ``parasitics`` found 174 nets with no or partial
  parasitics, and ``power`` and ``ir`` could not read them. The clock tree
  script had put a buffer behind each gate with a single sink, named after
  the gate, and the gates inside generate blocks (``g_word[4]``) gave names
  whose brackets lost their escapes. 87 gates were affected, each of whose
  single sink was already the tree builder's buffer. The script now adds the
  buffer only where the single sink is not a buffer, with the brackets
  replaced in its name (commit 54f11e7). Run ``q4`` on the rebuilt layout
  passed parasitics, electrical and slack (setup +0.042 ns, hold +0.058 ns).

The whole run on that layout is run r08.
