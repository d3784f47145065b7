r12: release 1.1
================

A fresh clone of commit 9c3ec8b, with ``build/`` a link to an empty folder,
ran ``make signoff ECO_SIGNOFF_FLAGS=--record``. It took 5,570 s and ended
with exit 0.

Release 1.0
-----------

The flow rebuilt release 1.0 from synthesis to the filled GDS in about 4
minutes on 8 layout threads. Its synthesized netlist and its final DEF are
identical, byte for byte, with those of run ``full6``; the DEF's checksum is
the one in ``eco/start.sha256``, which ``make eco-start`` later checked
again. The equivalence proof found no difference, 16 of 16 chains shifted,
the cut chain failed, and the pad check passed its 23 items and failed each of
its four damaged copies. The sign-off run ``full7`` (no ``--record``) ended
in SIGNOFF PASS, and its figures lay within the record::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS gaspeite_esc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The ECO
-------

The same ``make signoff`` then copied and patched the sources, synthesized
the patched RTL, made the plan (26 cells added, 8 removed, closing check 0 of
28,315 endpoints differing), ran the layout script on the rebuilt database,
and streamed, sealed and filled the GDS. The ECO's final DEF is identical,
byte for byte, with that of run ``eco5`` in the project folder, so the ECO
repeats exactly from the released database. Then, on the ECO's layout: the
equivalence proof against the patched RTL found no difference, 16 of 16
chains shifted and the cut chain failed, the pad check passed 23 of 23 items
and failed its four damaged copies, the floorplan check gave the same items
as on the release's DEF, the new cells stood outside every placement region,
and the damaged plan failed its closing check. The sign-off run ``eco6``
ended in SIGNOFF PASS with its figures recorded, equal to those of ``eco5``
in every figure but the simulation time::

    PASS  frozen       8 of 8 items passed, 283 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       8 of 8 items passed, 112 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gaspeite_esc_eco: 30 passed; not applicable: lock, rebuilt, levels, record

Frozen figures: 26 cells added, 8 removed, 0 resized, 0 moved, 84 nets
rerouted. Worst slacks of the ECO: setup +0.042 ns in function mode and
+1.400 ns in shift mode (slow corner), hold +0.095 ns in function mode and
+0.058 ns in shift mode (fast corner). ``signoff/reports/full7_excerpt.txt``
and ``eco6_excerpt.txt`` have both runs.

Release run
-----------

The release run of the ECO configuration on that build, ``eco_release1``
(``signoff run signoff/gaspeite_esc_eco.toml --release``), took 2,910 s and
ended in SIGNOFF PASS, with the ECO's figures within the record just written
(``signoff/reports/eco_release1_excerpt.txt``)::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS gaspeite_esc_eco: 31 passed; not applicable: lock, rebuilt, levels

In the project folder ``signoff lock`` passed, with the RTL now locked, and
``make ci`` on clean clones of commits 06ee2da and b64a1da with an empty
``HOME`` passed its eight steps, ``eco-function`` among them (459 s on
b64a1da). On a copy whose frozen
``rtl/esc_regs.v`` had one line changed, ``make eco-sources`` stopped with
``1 out of 4 hunks FAILED``, so CI fails when a patch no longer applies.

Not run
-------

As for release 1.0 (run record r10): the kit's extra DRC rules, the inside
of pads, bond pads and SRAMs, glitch power, and the pads' own current in the
IR drop. The clock report and the bank table were not made again on the
ECO's layout, whose clock trees sign-off found unchanged apart from the two
new sinks; the port report was, and gave the slacks of release 1.0 to the
ps.
