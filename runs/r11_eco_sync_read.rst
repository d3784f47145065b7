r11: the ECO of release 1.1
===========================

Release 1.1 adds ``SYNC_READ`` on the routed database of release 1.0. The
RTL change makes ``CONTROL`` six bits wide, reads bit 5 back, adds a per-frame
read flag beside ``frame_write`` in the rewrite and lets it trigger the sync
pulse when the bit is set. Every run below started from the released final
database, whose DEF has the checksum of run ``full6``
(``eco/start.sha256``, checked by ``make eco-start``).

Logic patch
-----------

The patched RTL synthesized to 38,114 cells in the flow's count, against
38,070 for release 1.0. The difference is not the patch: the synthesis
optimizes across module borders, and ten units changed by a few cells each,
so the released gates could not be kept by comparing the two netlists by
structure. The signatures compare them by function instead.

Run ``eco1`` (first plan) found the expected endpoints, ``reg_rdata[5]`` and
``sync_pulse`` of the released registers and the new ``control[5]`` and
``frame_read``, but its closing check failed::

    cells added 23, removed 44, closing check: 1 of 28315 endpoints differ
      u_core.u_regs.reg_rdata[5]$_DFF_PN0_/D

A second seed for the reuse did not change the verdict, so it was no chance
match. The removal of dead gates had taken the source of a complement that the
new cone reused through a new inverter, since only direct reuse was kept.
The removal now keeps every released net that any new connection names. Run
``eco2``::

    changed endpoints 2, new registers 2
    cells added 23, removed 8, closing check: 0 of 28315 endpoints differ

The 8 removed gates are the part of the released read-back cone of bit 5 that
the new cone replaces, and 17 released nets are reused. Each plan takes 15 s. ``make eco-patch-check`` runs the patch with a deliberately wrong reuse
(``--damage``, which reused ``spi_sclk`` for a ``u_regs`` net) and must see the
closing check fail, which it does.

Layout
------

The figures of this section are those of the final run ``eco5``, after the
fixes that the first whole sign-off asked for (below). ``eco/eco.tcl``
placed the 26 cells, connected and routed them in 31 s on 8 threads. Both
new registers went in front of a flop on their own clock leaf:

==================================  ================================  ===================================
register                            clock leaf                        chain place, before
==================================  ================================  ===================================
``u_core.u_regs.control[5]``        ``clknet_leaf_111__040_``         ``u_core.u_windows.lane_mask[42]``
                                    (``clk_core``)
``u_core.u_rewrite.frame_read``     ``clknet_leaf_6_u_core_u_``       ``u_core.u_rewrite.acc_read``
                                    ``rewrite__0011_`` (side gate)
==================================  ================================  ===================================

42 fillers gave way to the new cells, and 61 nets lost their wires and were
routed again, with 0 router violations and 0 antenna violations. The signal
wire grew from 5,579,524 to 5,584,649 um. The ``u_regs`` cells stand between
x = 1,126 and 1,735 um and y = 1,811 and 2,011 um, the ``u_rewrite`` cells
between x = 1,944 and 2,119 um and y = 1,705 and 1,758 um, outside every
placement region of the release. ``doc/eco_cells.png`` (``make eco-picture``)
marks them in green.

.. image:: ../doc/eco_cells.png
   :width: 600

The flow's own timing, extracted, before and after (slacks in ns):

======  ======  ==============  ==============  ==============  ==============
mode    corner  setup before    setup after     hold before     hold after
======  ======  ==============  ==============  ==============  ==============
func    slow    +0.050          +0.050          +0.260          +0.260
func    fast    +2.790          +2.790          +0.105          +0.105
shift   slow    +1.594          +1.589          +0.260          +0.260
shift   fast    +6.385          +6.385          +0.105          +0.105
======  ======  ==============  ==============  ==============  ==============

No worst slack moved by more than 5 ps, and no repair cell was needed.

Scan and frozen check
---------------------

The first full ECO run (``eco3``) passed the equivalence proof against the
patched RTL but failed the scan flush on chains 5 and 7, the two chains that
had grown. The script had written their headers through a Tcl list, which put
braces round the port names (``{p1_rx_data[4]}``), so the flush read the
wrong scan-in pin. The header is now rewritten as text. Run ``eco4`` shifted
all 16 chains, and the cut chain still fails.

``signoff run --only frozen`` on the layout of ``eco3``, which ``eco4``
repeats, first failed on its own exception
list: the 21 added gates changed neither placement nor clock tree, and an
exception that matches no change fails. With ``netlist`` kept as well, as
the design review asked, exactly four released cells changed connections:
the two changed endpoints and the two chain neighbours. The table now keeps
ports, pins, pin order, outline, placement, clock tree and netlist, and
excepts the 23 added cells, the 8 removed gates and those four registers::

    pass placement: 0 changes      (frozen.except allows 8 changes)
    pass clock_tree: 0 changes     (frozen.except allows 2 changes)
    figures: cells_added=23 cells_removed=8 cells_resized=0 cells_moved=0 nets_rerouted=78

The router rerouted 21 nets beyond the 57 that the script ripped up, all
neighbours of the new wires. The goals, set from the plan before the first
layout run (at most 30 added, 12 removed, 120 rerouted, none moved), hold.

First whole sign-off
--------------------

The first whole run of the ECO configuration (``eco4``) passed 25 checks,
frozen, equiv, rtl, slack, gatesim, drc and mutants among them, and failed
three, all on the new cells:

* ``parasitics``: 6 nets of ``control[5]`` had no parasitics, and ``power``
  and ``ir`` stopped on ``instance u_core.u_regs.control\[5\]$_DFFE_PN0P_:CLK
  not found``. The script had created the register as
  ``u_core.u_regs.control[5]$_DFFE_PN0P_``, while the flow keeps such names
  with escaped brackets, so the DEF wrote a name that sign-off's extraction
  read as a bus bit. New registers now take escaped names, and new nets take
  none with brackets.
* ``electrical``: ``u_core.u_regs._2072_/Y`` drove 9 loads, over the limit
  of 8, after the patch had reused its net. A reused net must now drive six
  loads or fewer, and the script fails on any net over the limit.

The run was stopped during LVS, since its layout had to change. With the two
fixes the patch adds 24 gates and 2 registers (three gates copied where a
full net had been reused, one inverter fewer), and the script rips up 61
nets. ``control[5]`` now takes leaf ``clknet_leaf_111__040_`` and the chain
place before ``u_core.u_windows.lane_mask[42]``, because its placement target
had lost the anchors of its own pins through a name mismatch, which the
escaped names mended. The exceptions of ``[frozen]`` were written again from
the new plan.

Second whole sign-off
---------------------

Run ``eco5`` (``make eco-signoff ECO_SIGNOFF_FLAGS=--record`` in the project
folder, commit 06ee2da, about 49 minutes for the sign-off itself) ended in SIGNOFF
PASS with 31 checks passed and rebuilt, levels and record not applicable
(``signoff/reports/eco5_excerpt.txt``). Its frozen figures, against those of
the first layout (``eco3``), and the goals set before the first layout run:

================  ===========  ===========  ======
figure            ``eco3``     ``eco5``     goal
================  ===========  ===========  ======
cells added       23           26           30
cells removed     8            8            12
cells resized     0            0            none
cells moved       0            0            0
nets rerouted     78           84           120
================  ===========  ===========  ======

Timing of sign-off before (release 1.0, run ``full6``) and after (``eco5``),
worst slack in ns:

======  ======  ==============  ==============  ==============  ==============
mode    corner  setup before    setup after     hold before     hold after
======  ======  ==============  ==============  ==============  ==============
func    slow    +0.042          +0.042          +0.279          +0.279
func    fast    +2.788          +2.788          +0.095          +0.095
shift   slow    +1.406          +1.400          +0.279          +0.279
shift   fast    +6.318          +6.318          +0.058          +0.058
======  ======  ==============  ==============  ==============  ==============

Power on the workload rose from 103.56 to 103.57 mW, the worst IR drop from
2.131 to 2.132 mV, and the signal wire by 5,126 um. The faults check applied
each of the eight one-line faults of ``eco/faults`` to a copy and saw the
bench fail on every one (8 of 8).

Checks seen to fail
-------------------

Each own check of the ECO was run once on a damaged input and failed:

============================  ================================================  ===========================
check                         damage                                            result
============================  ================================================  ===========================
closing check of the plan     a wrong net reused (``--damage``)                 1 of 28,315 endpoints differ
start checksum                one digit of the checksum changed                 ``FAILED``, exit 1
placement regions             a region added over the new cells' area           ``stands in region damage``
no start cell moved           one released gate moved by a site after           ``1 start cells moved``
                              legalization
scan flush                    chain headers written with braces (run ``eco3``)  2 of 16 chains broken
============================  ================================================  ===========================

Not run
-------

The floorplan check's region item cannot judge a final DEF, which keeps no
regions, in release 1.0 as in the ECO; ``make eco-floorplan-check`` requires
the same items on both, and the ECO script checks the new cells against the
regions of the release's placed DEF instead. No timing repair runs in the
ECO; sign-off judges the result.
