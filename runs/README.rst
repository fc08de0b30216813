Runs
====

Each row is a run that decided something. Figures are at SS with 5% OCV. Records of each run are
in this folder. ``signoff.csv`` is written by ``signoff run signoff/cedar_emt.toml --record`` on
the block of ``08_outline_at_62``, by ``signoff run signoff/cedar_emt_eco.toml --record`` on
the ECO block of ``10_eco_status`` (the rows named ``cedar_emt_eco``), and by ``signoff run
signoff/cedar_emt_1_2.toml --record`` on run 16 of ``12_release_1_2`` (the rows named
``cedar_emt_1_2``). The rows named ``cedar_emt_1_3`` were taken from the report of the whole
sign-off run of run 4 of ``13_release_1_3``, figure for figure as ``--record`` writes them, and
the rows named ``cedar_emt_1_4`` are written by ``signoff run signoff/cedar_emt_1_4.toml --record``
on run 5 of ``14_release_1_4``. Every later whole sign-off run of each holds its main figures to
within 2% of them. Rows from ``10_eco_status``
on are the release 1.1 ECO on the routed 1.0 block, whose overflow is that of 1.0, because the
incremental route adds none.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - ``01_trial_synthesis``
     - synthesis
     - -72 (estimate)
     - -214
     - not timed
     - n/a
     - n/a
     - 8,516
   * - ``02_first_placement``
     - detailed placement
     - +40 (ideal clocks)
     - 0
     - +10.6 (ideal clocks)
     - 4,727 (trial route)
     - n/a
     - 9,950
   * - ``03_global_route``, first
     - global route
     - -107 (route estimate)
     - not kept
     - not kept
     - 3,521
     - n/a
     - not kept
   * - ``03_global_route``, fourth
     - global route
     - +46 (route estimate)
     - 0
     - not kept
     - 49
     - n/a
     - not kept
   * - ``04_routed``
     - GDS
     - +1.8 (sign-off)
     - 0
     - -10.6 SS, -6.0 FF (sign-off)
     - 0
     - 0
     - 11,613
   * - ``05_post_route_repair``
     - GDS
     - +30.3 (sign-off)
     - 0
     - +21.6 SS, +8.7 FF (sign-off)
     - 48 (adjusted capacity only)
     - 0
     - 11,730
   * - ``06_outline_at_freeze``
     - GDS, floorplan check failed
     - +39.6 (flow's extraction)
     - 0
     - +10.0 (flow's extraction)
     - not kept
     - not kept
     - not kept
   * - ``07_scan_restitch``, first
     - GDS, sign-off equivalence failed
     - +23.3 (sign-off)
     - 0
     - +6.4 FF (sign-off)
     - 54 (adjusted capacity only)
     - 0
     - not kept
   * - ``07_scan_restitch``
     - GDS, SIGNOFF PASS
     - +24.7 (sign-off)
     - 0
     - +23.8 SS, +7.6 FF (sign-off)
     - 94 (adjusted capacity only)
     - 0
     - 11,194
   * - ``08_outline_at_62``, first
     - global route
     - -89.5 (route estimate)
     - -442
     - -15.3 FF (route estimate)
     - 41 (adjusted capacity only)
     - n/a
     - not kept
   * - ``08_outline_at_62``, second
     - GDS
     - +25.3 (flow's extraction)
     - 0
     - +10.2 (flow's extraction)
     - 24 (adjusted capacity only)
     - 0
     - not kept
   * - ``08_outline_at_62``, third
     - GDS, sign-off failed hold and IR drop
     - +37.0 (sign-off)
     - 0
     - -1.7 FF (sign-off)
     - 4 (adjusted capacity only)
     - 0
     - 11,104
   * - ``08_outline_at_62``, fourth
     - global route, stopped
     - -3.0 (route estimate)
     - 0
     - +4.2 (route estimate)
     - 12 (adjusted capacity only)
     - n/a
     - not kept
   * - ``08_outline_at_62``
     - GDS, SIGNOFF PASS
     - +31.9 (sign-off)
     - 0
     - +25.0 SS, +5.7 FF (sign-off)
     - 19 (adjusted capacity only)
     - 0
     - 11,218
   * - ``09_release_1_0``
     - GDS from a clean checkout, SIGNOFF PASS, release bars
     - +31.9 (sign-off)
     - 0
     - +25.0 SS, +5.7 FF (sign-off)
     - 19 (adjusted capacity only)
     - 0
     - 11,218
   * - ``10_eco_status``, first
     - ECO repair, dropped
     - -123.2 (flow's extraction)
     - not kept
     - misread, no fast-corner parasitics
     - none added (incremental)
     - 0
     - not kept
   * - ``10_eco_status``, second
     - ECO GDS
     - -97.4 before repair, +16.1 after (flow's extraction)
     - 0
     - +8.6 FF (flow's extraction)
     - none added (incremental)
     - 0
     - not kept
   * - ``10_eco_status``, third
     - ECO GDS, sign-off failed parasitics, power and IR drop
     - +21.6 (sign-off)
     - 0
     - +3.6 FF (sign-off, 85 nets without full parasitics)
     - none added (incremental)
     - 0
     - 11,248
   * - ``10_eco_status``
     - ECO GDS, SIGNOFF PASS
     - +21.6 (sign-off)
     - 0
     - +25.0 SS, +5.7 FF (sign-off)
     - none added (incremental)
     - 0
     - 11,248
   * - ``11_release_1_1``
     - ECO GDS from a clean checkout, SIGNOFF PASS, release bars
     - +21.6 (sign-off)
     - 0
     - +25.0 SS, +5.7 FF (sign-off)
     - none added (incremental)
     - 0
     - 11,248
   * - ``12_release_1_2``, run 9
     - GDS
     - +35.0 (sign-off)
     - 0
     - +9.3 FF (sign-off)
     - 7
     - 0
     - 11,419
   * - ``12_release_1_2``, run 10 (failed)
     - GDS
     - -1.7 (global route)
     - -1.7
     - +8.8 (global route)
     - 28
     - not read
     - not read
   * - ``12_release_1_2``, run 12
     - GDS
     - +49.2 (sign-off)
     - 0
     - +7.8 FF (sign-off)
     - 3
     - 0
     - 11,358
   * - ``12_release_1_2``, run 13
     - GDS
     - +30.4 (sign-off)
     - 0
     - +7.3 FF (sign-off)
     - 3
     - 0
     - 10,957
   * - ``12_release_1_2``, run 14 (failed)
     - GDS
     - +65.9 (sign-off)
     - 0
     - +6.9 FF (sign-off)
     - 11
     - 0
     - 10,980
   * - ``12_release_1_2``, run 15 (failed)
     - GDS
     - +21.8 (sign-off)
     - 0
     - +8.0 FF (sign-off)
     - 2
     - 0
     - 10,970
   * - ``12_release_1_2``, run 16 (release)
     - GDS
     - +26.3 (sign-off)
     - 0
     - +8.6 FF (sign-off)
     - 4
     - 0
     - 10,984
   * - ``13_release_1_3``, run 1 (stopped)
     - detailed route
     - -109.6 (routed repair's own extraction)
     - -2,502
     - +10.1 (routed repair)
     - 10
     - 0
     - not signed off
   * - ``13_release_1_3``, run 2 (stopped)
     - clock tree
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - not signed off
   * - ``13_release_1_3``, run 3 (failed)
     - GDS
     - +60.7 (sign-off)
     - 0
     - +8.5 FF (sign-off)
     - 6
     - 0
     - 10,983
   * - ``13_release_1_3``, run 4 (release)
     - GDS
     - +23.8 (sign-off)
     - 0
     - +6.7 FF (sign-off)
     - 4
     - 0
     - 10,957
   * - ``13_release_1_3``, run 5 (failed)
     - detailed route
     - -130.5 (routed repair's own extraction)
     - -2,432
     - +9.7 (routed repair)
     - 5
     - 0
     - not signed off
   * - ``13_release_1_3``, run 5 rebuilt (route stage only, area recovery on the routed extraction)
     - detailed route
     - +11.0 (routed repair's own extraction)
     - 0
     - +10.0 (routed repair)
     - 5
     - 0
     - not signed off
   * - ``14_release_1_4``, run 1 (trial route on the floorplan's grid)
     - detailed route
     - +26.3 (routed repair's own extraction), at 666.6 ps
     - 0
     - +10.1 (routed repair)
     - 2
     - 0
     - not kept
   * - ``14_release_1_4``, run 2
     - GDS
     - +25.7 (sign-off), at 666.6 ps
     - 0
     - +7.5 FF (sign-off)
     - 7
     - 0
     - 11,362
   * - ``14_release_1_4``, run 3 (stopped)
     - detailed route
     - +12.7 (routed repair's own extraction), at 666.6 ps
     - 0
     - +10.1 (routed repair)
     - 10
     - 0
     - not kept
   * - ``14_release_1_4``, run 4 (failed the arrival goals)
     - GDS
     - +19.4 (sign-off), at 666.6 ps
     - 0
     - +7.6 FF (sign-off)
     - 7
     - 0
     - 10,924
   * - ``14_release_1_4``, run 5 (release)
     - GDS
     - +25.7 (sign-off), at 666.6 ps
     - 0
     - +7.5 FF (sign-off)
     - 7
     - 0
     - 11,362
