r09: clean rebuild and release run
==================================

A fresh clone of commit 5c44cd5, with ``build/`` a link to an empty folder,
ran ``make signoff``: the flow from synthesis to the filled GDS, the
equivalence proof and the scan flush of the final netlist, and the whole
sign-off run. It took 2,281 s on 8 layout threads and 4 sign-off jobs, and
ended in SIGNOFF PASS, 29 passed, with ``lock`` not applicable since the
clone stands outside the project's folder. Its final DEF and synthesized
netlist are identical, byte for byte, with those of commit 54f11e7 on which
runs ``full4`` and ``full5`` were made, and every recorded figure equals
theirs::

    SIGNOFF PASS gaspeite_esc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The release run (``signoff run signoff/gaspeite_esc.toml --release``) was made
on that build. It took 1,855 s on 4 jobs and ended in SIGNOFF PASS with the
same figures, ``lock`` again not applicable there (run ``full5``, inside the
project's folder, compared the lock and passed it)::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS gaspeite_esc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Release 1.0 is not declared on it: the hand-off tables, the pad list from the
final GDS and the forwarding-delay figure are still open (README, Status).
