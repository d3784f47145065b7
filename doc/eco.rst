Metal-only ECO
==============

Release 5.1 changes the sync pulse rule of release 5.0 in the metal and via
layers alone. The chip is not laid out again. The change is built from spare
cells that the 5.0 layout already holds in its rows, so that every base layer,
and every mask from Metal4 up, stays as in 5.0.

This chapter is kept as the record of that change and of the spare method,
for the next metal-only change. Release 6.0 writes the rule into the RTL and
lays both chips out again, so ``eco/``, the ECO's scripts and targets and its
sign-off configuration are no longer at the head. Release 5.1 is built from
its release commit 40b9066 (design commit d4df82d), whose ``make signoff``
rebuilds the 5.0 database and then the ECO on it, as run ``full14`` did. The
file names below are those of that commit, and the picture is of ``full14``.

Frozen start
------------

The RTL, testbench, reference model, cases, constraints, flow scripts and
Makefile targets of release 5.0 stay as they are, so that ``make gds`` rebuilds
the 5.0 database, and its final DEF is byte for byte that of the released
build. The ECO starts from that database (``build/flow/final.odb``) in every
run, so that it repeats exactly. ``eco/`` holds the change:

============================  =================================================
file                          content
============================  =================================================
``sync_trigger_rtl.patch``    the RTL change, applied to a copy of ``rtl/``
``sync_trigger_tests.patch``  the testbench, reference model and case change,
                              applied to copies of ``tb/``, ``model/`` and
                              ``tests/cases/``
``apply.sh``                  copies the frozen sources to ``build/eco/src``,
                              applies both patches exactly (no fuzz) and writes
                              the design file of the copies
``sync_trigger.tcl``          the ECO script: spares, connections and the nets
                              to route again
============================  =================================================

The method's own steps are in ``flow/lib/eco_lib.tcl`` (spare queries and pin
moves), ``flow/lib/eco_route.tcl`` (routing with held wires),
``flow/lib/eco_splice.py`` (the splice into the edited DEF),
``flow/lib/eco_final.tcl`` and ``flow/lib/eco_timing.tcl`` (database, netlist
and timing) and ``flow/lib/eco_fill.py`` (fill of the touched layers).
``signoff/gaspeite_esc_eco.toml`` is the ECO's sign-off configuration.

The change
----------

In 5.0 the registered trigger ``sync_pulse`` of the rewrite loads
``SYNC_LENGTH`` into the sync count whenever it is high. Release 5.1 gates it
with a two-input multiplexer whose select is the count's nonzero flag and
whose other input is a constant 0:

.. code-block:: verilog

   wire sync_trigger = (sync_count != 16'd0) ? 1'b0 : sync_pulse;

The RTL patch is written as that multiplexer, so that the equivalence proof
compares like with like. The 5.0 gates already compute ``sync_count != 0`` on
one net for the count's decrement, beside the count logic. The gate reads that
net and not ``sync_out``, whose wire runs to its pad on Metal4 and Metal5:
rerouting it would have changed those masks. The two agree in every cycle from
``rst_n`` on, because both flops load from the next count at the same edge and
the reset clears both. A scan shift can load them apart, and the first edge
with ``scan_en`` low brings them together again.

The multiplexer stands beside the trigger flop, which is about 1 mm from the
count logic, so a spare buffer beside the count logic drives the select over
that distance.

Spares and pins
---------------

``eco/sync_trigger.tcl`` finds every pin by query on the 5.0 database: the
trigger flop by its register name, its function loads as every pin on its Q
net but the scan input of the next chain flop, and the nonzero flag as the net
whose fan-in is exactly the sixteen count flops (the script fails otherwise).
It then takes each spare from the spare list as the nearest free spare of its
kind:

- the buffer, nearest to the driver of the nonzero flag, since it drives the
  long wire;
- the multiplexer, with the least sum of Manhattan distances to the trigger
  flop's Q, the trigger's function loads and the buffer.

A spare is free while every input is on a tie and every output is open. A
spare is passed over when a held Metal2 wire leaves one of the pins that it
would use no place for a Via1 that clears it by the Metal2 spacing, because
the router then shorts to that wire. The script moves the pins, frees the used
inputs from their ties, and lists the touched nets, whose wiring it removes:
the two new nets, the trigger net, the nonzero flag and the two tie nets of the
used inputs.

Held wiring
-----------

The router moves wires of nets that it was not asked to route, whatever their
wire type. The touched nets are therefore routed in a scratch session, read
from the edited DEF, in which every other net is made a special net with its
wiring as special shapes. The router only avoids those. Global and detailed
routing run on Metal1 to Metal3, and the routes of the touched nets are spliced
into the edited DEF, whose other nets keep the wiring of 5.0 byte for byte. The
splice fails if a net's connections differ between the two, or if a route uses
a via that the DEF does not define.

No cell is added, removed, resized or moved, fillers included. Setup or hold
help may come only from spare buffers or from the wiring.

.. image:: eco_layout.png
   :width: 600

The picture (``make eco-picture`` on run ``full14``) shows the six touched
nets alone, Metal2 in red and Metal3 in green, with a box round each used
spare. In ``full14`` the buffer is ``spare_114_buf4_0``, 105 um from the
flag's driver, and the multiplexer ``spare_067_mux2_0``, 121 um from the
trigger flop and 82 um from the inverter that it drives. The wires take
1,062 um of Metal2, 637 um of Metal3 and 1 um of Metal1 (run record r21).

Fill and masks
--------------

The GDS of 5.1 is the stream of the spliced DEF, with the seal ring of 5.0.
Fill on Metal1 to Metal3, the layers that the change touches, is drawn again
with the rules of the 5.0 fill. Every other layer's fill, front-end fill
included, is copied from the 5.0 GDS. ``make mask-table`` compares the two
streams layer by layer and writes the table of changed and unchanged masks
(the Masks chapter). It fails if a layer outside Metal1 to Metal3 and Via1 to
Via2 differs.

Sign-off
--------

The ECO's configuration includes the locked limits and points at the patched
RTL and bench through their design file. Its ``[frozen]`` table starts from
the 5.0 final DEF and keeps ports, pins, pin order, outline, placement, base
layers and the clock tree, and every wire and via on Metal4, Metal5,
TopMetal1, TopMetal2 and Via3 to TopVia2. No ``except`` entry is needed. The
DEF holds no fill, so the table does not see it: the mask table is what holds
fill, and every layer of the GDS, to 5.0. Its goals hold ``cells_added``, ``cells_removed``, ``cells_resized``
and ``cells_moved`` at 0, and ``nets_rerouted`` at the six nets of the plan.

``make signoff`` builds and signs off 5.0, then applies the ECO and runs the
equivalence proof, scan flush, pad check, spare report and mask table on the
ECO's netlist and GDS, and the ECO's configuration.

Next fix
--------

A later fix copies ``eco/sync_trigger.tcl`` as a new script, starts from the
5.1 database, and uses the same procedures: spares that 5.1 used are no longer
free, since their outputs carry nets. The spare report lists them as used.
Where a fix needs a net that runs on the upper metals, the nearest point of
the same function on the lower metals is taken, or the net is named in the run
record with the masks it changes.

History
-------

Release 1.1 added ``SYNC_READ`` by a functional ECO on the routed database of
release 1.0. It synthesized the patched RTL, matched nets of the two netlists
by simulation signatures, copied the changed cones into the database as new
cells and routed them with an incremental detailed route. That ECO added
cells, so it changed the base layers. Its files are in commit 9959099, and
release 2.0 folded the change into the RTL.
