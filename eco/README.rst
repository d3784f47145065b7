Release 5.1 ECO
===============

These scripts built release 5.1, a metal-only ECO from two spare cells on the
routed layout of release 5.0 (see the ECO chapter). They run at release commit
40b9066, where ``make signoff`` rebuilds release 5.0 and then the ECO, and they
need that commit's Makefile, configuration and sources. Later layouts do not
use them, and neither the build nor continuous integration calls them.

=====================================  =========================================
file                                   step
=====================================  =========================================
``eco/apply.sh``                       copies of the 5.0 sources with the patches
``eco/sync_trigger_rtl.patch``         the RTL change
``eco/sync_trigger_tests.patch``       the bench, model and case change
``eco/sync_trigger.tcl``               the netlist and placement edit
``flow/lib/eco_*.tcl``, ``eco_*.py``   route, splice, fill, final, timing, picture
``flow/lib/mask_table.py``             the table of changed masks
``signoff/gaspeite_esc_eco.toml``      the ECO's sign-off configuration
``tests/case_period/run_eco.sh``       the case-period check of the ECO's cases
``tests/masks/check_fails.sh``         the mask table's damaged copies
=====================================  =========================================
