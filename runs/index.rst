Runs
====

Each row is one run of the flow that decided something. Slacks are in ns at
the slow corner (1.08 V, 125 C) with 5% OCV and the SDC's uncertainty; the
hold column is the worst hold slack at the stage. Area is the standard-cell
area inside the core (banks and pads aside) and the placer's utilization,
which counts banks. Figures before the clock tree use ideal clocks.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - :doc:`r01_first_synthesis`
     - c58f40a
     - synthesis, 8 windows
     - +0.20 (estimate)
     - 0
     - not timed
     - not run
     - not run
     - 53,384 cells
   * - :doc:`r02_first_flow`
     - 634c001
     - GDS, 8 windows
     - -1.093
     - -4.372
     - -1.031
     - 0
     - 65
     - 3,231,625 um2, 61%
   * - :doc:`r03_reset_bypass`
     - 550dcd1
     - crossings on the placed DEF
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - unchanged
   * - :doc:`r04_placed_trial`
     - 6184e89
     - detailed placement, 6 windows
     - -0.330 (func -0.119)
     - -1.580
     - -0.625
     - not run
     - not run
     - 49,973 cells, 58.7%
   * - :doc:`r05_full_signoff`
     - d378b38
     - GDS and whole sign-off, 6 windows
     - +0.062
     - 0
     - +0.098
     - 0
     - 0 router; 3,524 fill markers at sign-off
     - 1,065,100 um2, 57%
   * - :doc:`r06_port_extraction`
     - 76c6bb1
     - final database, flow against sign-off
     - +0.142 (sign-off +0.059)
     - 0
     - +0.118
     - 0
     - 0 router
     - unchanged
   * - :doc:`r07_clock_gating`
     - 6feab62, 54f11e7
     - clock gating, final database, quick sign-off runs
     - +0.051 (sign-off +0.054); +0.050 (+0.042)
     - 0
     - +0.101 (sign-off +0.060); +0.105 (+0.058)
     - 0
     - 0 router
     - 38,174 cells, 57%
   * - :doc:`r08_full_signoff`
     - 54f11e7
     - GDS and whole sign-off with record
     - +0.042
     - 0
     - +0.058
     - 0
     - 0 router, 0 at sign-off
     - 1,030,224 um2, 56.3%
   * - :doc:`r09_release`
     - 5c44cd5
     - clean rebuild, make signoff and release run
     - +0.042
     - 0
     - +0.058
     - 0
     - 0 router, 0 at sign-off
     - 1,030,224 um2, 56.3%
   * - :doc:`r10_release_1_0`
     - 1df94e9
     - clean rebuild with record, release run, release 1.0
     - +0.042
     - 0
     - +0.058
     - 0
     - 0 router, 0 at sign-off
     - 1,030,224 um2, 56.3%
   * - :doc:`r11_eco_sync_read`
     - 06ee2da
     - ECO of release 1.1 on the routed database, whole sign-off (``eco5``)
     - +0.042
     - 0
     - +0.058
     - 0
     - 0 router, 0 at sign-off
     - 1,030,459 um2, 56.3%
   * - :doc:`r12_release_1_1`
     - 9c3ec8b
     - clean rebuild of release 1.0 and its ECO, both sign-offs, release run of the ECO
     - +0.042
     - 0
     - +0.058
     - 0
     - 0 router, 0 at sign-off
     - 1,030,459 um2, 56.3%
   * - :doc:`r13_clock_power`
     - e140294, eaf0040
     - baseline of release 2.0 (``base2``), tree trials, candidate ``c1``
     - +0.043, +0.050
     - 0
     - +0.087, +0.102
     - 0
     - 0 router, 0 at sign-off
     - 1,033,704 um2, 56.4%; 977,136 um2, 55.4%
   * - :doc:`r14_release_2_0`
     - cc93d3e
     - clean rebuild with record, release run, release 2.0
     - +0.050
     - 0
     - +0.102
     - 0
     - 0 router, 0 at sign-off
     - 977,136 um2, 55.4%
   * - :doc:`r15_die_shrink`
     - 85508f0, 99b2876
     - floorplans for the 2,738 um die (``fpA`` to ``fpD``), candidate
       ``d1``, fill trial ``d2``
     - +0.593
     - 0
     - +0.103
     - 0
     - 0 router; at sign-off 1 density window under 25% (``d1``), 0 (``d2``)
     - 959,120 um2, 75.0%
   * - :doc:`r16_release_3_0`
     - 2b8e986
     - clean rebuild with record, release run, release 3.0
     - +0.593
     - 0
     - +0.103
     - 0
     - 0 router, 0 at sign-off
     - 959,123 um2, 75.0%
   * - :doc:`r17_core_clock_9ns`
     - 9df2bc6, e14ad05
     - 3.0's layout at 9 ns (``t30_9``), candidates ``A`` to ``F``, second
       seed ``S2`` to global route
     - +0.018 (``E``)
     - 0
     - +0.079 (``E``, shift)
     - 898 edges, 1,198 tracks (``E``)
     - 0 router
     - 970,123 um2, 75.2%
   * - :doc:`r18_release_4_0`
     - aedadaf
     - clean rebuild with record, release run, release 4.0 (SIGNOFF OPEN)
     - +0.018
     - 0
     - +0.079
     - 898 edges, 1,198 tracks
     - 0 router, 0 at sign-off
     - 970,123 um2, 75.2%
   * - :doc:`r19_release_4_1`
     - 1e05c9c
     - clean rebuild with record, release run, release 4.1 (SIGNOFF PASS),
       the final DEF of r18
     - +0.018
     - 0
     - +0.079
     - 898 edges, 1,198 tracks
     - 0 router, 0 at sign-off
     - 970,123 um2, 75.2%
   * - :doc:`r20_release_5_0`
     - e5728d0
     - candidates ``c1`` to ``c9``, clean rebuild with record, release run,
       release 5.0 with spare cells
     - +0.021
     - 0
     - +0.066 (shift)
     - 781 tracks
     - 0 router, 0 at sign-off
     - 982,973 um2, 75.5%
   * - :doc:`r21_release_5_1`
     - d4df82d
     - extra-rules DRC on 5.0 (``extra50``), ECO trials ``e1``, clean
       rebuild of 5.0 and the ECO with record (``full14``), release run,
       release 5.1 by a metal-only ECO
     - +0.021
     - 0
     - +0.066 (shift)
     - 781 tracks (5.0's route; the ECO routes 6 nets)
     - 0 router, 0 at sign-off with the extra rules
     - 982,973 um2, 75.5%
   * - :doc:`r22_release_6_0`
     - d1c73ab
     - trials ``t60base``, ``t60a``, ``t60b``, ``k32``, ``k32t``, ``rf32``,
       clean rebuilds ``full15`` (64 KB) and ``full16`` (32 KB) with record,
       release runs, release 6.0 with two chips
     - +0.013 (64 KB), +0.019 (32 KB)
     - 0
     - +0.028, +0.026 (shift)
     - 1,366 tracks (64 KB, ``t60b``), 497 (32 KB, ``k32``)
     - 0 router, 0 at sign-off
     - 985,927 um2, 75.6% (64 KB); 977,073 um2, 62.3% (32 KB)
   * - :doc:`r23_release_6_1`
     - 272b439
     - early sign-off trials ``e61a`` to ``e61c``, layout trials ``t61``,
       ``t61b``, clean rebuild ``full17`` of both chips with record, release
       runs, release 6.1
     - +0.013 (64 KB), +0.002 (32 KB)
     - 0
     - +0.025, +0.046 (shift)
     - not measured
     - 0 router, 0 at sign-off
     - 981,215 um2, 75.5% (64 KB); 979,215 um2, 62.3% (32 KB)
