Functional ECO
==============

A change of function after sign-off is made on the released layout, never by
implementing the chip again. Release 1.1 added ``SYNC_READ`` (``CONTROL`` bit
5) this way, on the routed database of release 1.0.

This chapter describes that ECO as release 1.1 made it. Its files (``eco/``,
``signoff/gaspeite_esc_eco.toml``, ``flow/lib/eco_patch.py``,
``flow/lib/eco_picture.tcl`` and the ``eco-*`` make targets) are in commit
9959099, the release 1.1 commit, and a clean checkout of that commit rebuilds
release 1.1 with ``make signoff``. Release 2.0 folds the change into ``rtl/``,
``tb/``, ``model/`` and ``tests/cases/`` and implements the chip again, so
those files were retired from the head. The eight one-line faults of the
``SYNC_READ`` logic stay, as ``tests/faults/``, in the main sign-off
configuration.

Frozen design
-------------

The RTL, constraints, flow scripts and Makefile targets of release 1.0 stay
as they are, so that ``make gds`` rebuilds its database. The ECO starts from
that database (``build/flow/final.odb`` and its DEF) in every run, so that it
repeats exactly. ``eco/`` holds the change:

=====================  ========================================================
file                   content
=====================  ========================================================
``rtl.patch``          the RTL change, applied to a copy of ``rtl/``
``tests.patch``        the testbench, reference model and case change, applied
                       to copies of ``tb/``, ``model/`` and ``tests/cases/``
``design.json``        the design file of the patched copies
=====================  ========================================================

``make eco-sources`` copies the frozen files to ``build/eco/src`` and applies
both patches. It fails if a patch no longer applies exactly.

Method
------

1. ``make eco-start`` checks that the final DEF of the rebuilt release has
   the checksum of the released one (``eco/start.sha256``). The ECO runs
   only from that database.
2. The patched RTL is synthesized with the frozen synthesis script and
   settings (``build/eco/flow/synth.v``).
3. Every net of the new netlist and of the released final netlist gets two
   signatures, its values under 4,096 patterns at the registers, ports and
   macro and pad outputs, for each of two fixed seeds, with ``scan_en`` and
   ``test_mode`` at 0. The patterns come in blocks of 64 bits, each block
   with its own bias between 0.03 and 0.97, so that wide decodes such as a
   register address are reached. Registers pair by name. An endpoint
   (register, clock gate, pad or macro input, or output port) whose
   signature differs is a changed endpoint, and so is every input of a new
   register.
4. The cone of each changed endpoint is copied from the new netlist. The
   copy stops at every net that equals a released net under both seeds, or
   its complement (through a new inverter). Only nets with at least 16 ones
   and 16 zeros in each signature are taken, so constant and rare nets, such
   as register write strobes and the held test inputs, are always copied. A
   net is taken only if it drives six loads or fewer, which leaves room for
   two new loads under the fanout limit of eight; otherwise its driver is
   copied too.
   Released gates left driving only replaced inputs are removed, again and
   again until none is left. A third seed then checks every endpoint of the
   patched released netlist against the new netlist. ``flow/lib/eco_patch.py``
   does this and writes the plan and its report.
5. New gates take the prefix ``eco_`` after their unit's path, new registers
   keep the register names of the new netlist, with brackets escaped as the
   flow keeps them, and every new register is the scan twin of its
   synthesized flop.
6. ``eco/eco.tcl`` reads the released database and the plan. Each new cell
   gets a target at the centre of the released cells on its nets, and of its
   new neighbours. Where the plan allows several equal released nets (a
   buffered reset or clock branch), each pin takes the nearest one that
   drives fewer than eight loads. The script fails if any net that takes a
   new load then drives more than eight.
7. A new register takes its reset from the released registers that share its
   reset in the new netlist, its clock from the nearest leaf of its own
   clock tree (the gated clock of its group, where it has one) with room
   below the fanout limit, and its place in the scan chain in front of the
   nearest flop on that leaf. That flop shares its clock, so the new shift
   link has no skew. The new register takes that flop's scan enable and
   scan input, and the chain list grows by one in that place.
8. Fillers are taken out, every released cell is fixed, and the legalizer
   places the new cells. The script fails if any released cell moved. The
   fillers go back under their own names, apart from those that overlap a
   new cell, and filler cells close the remaining gaps.
9. The nets of new and removed cells, and the nets whose pins changed, lose
   their wires and are routed again incrementally. The antenna check runs,
   and the slack of both modes at both corners is written before and after.
   The GDS is streamed, sealed and filled as in the frozen flow.
10. The ECO netlist is proved equal to the patched RTL, every chain is
    flushed, the pad list is checked on the new GDS, and the floorplan check
    runs on the new DEF.

A signature match is not a proof. The closing check of step 4 and the proof
of step 10 are: a wrong reuse fails them. The closing check was seen to fail
once, on a reuse of a net that a removed gate drove, before the removal
learned to keep every reused net.

Sign-off
--------

``signoff/gaspeite_esc_eco.toml`` includes the same locked limits, reads the
patched sources through ``eco/design.json``, and holds a ``[frozen]`` table
that starts from the released final DEF and keeps its ports, pins, pin
order, outline, placement, clock tree and netlist. The exceptions are the
cells that the patch adds and removes, taken from the report of step 4
before the layout ran, and the four released registers whose inputs change:
the two changed endpoints and the two chain neighbours. An exception that
matches no change fails. The goals bound the frozen figures, set from the
patch before the first layout run: no cell moved, at most 30 cells added
(23 in the patch then, 26 now), 12 removed (8) and 120 nets rerouted (57
ripped up by the script then, 61 now). Eight one-line faults of the new logic (``eco/faults``) must each
fail the bench.

``make eco`` runs steps 1 to 9, ``make eco-gds`` adds the GDS, and
``make eco-signoff`` runs step 10 and the sign-off. ``make signoff`` runs the
sign-off of release 1.0 and then that of the ECO.
