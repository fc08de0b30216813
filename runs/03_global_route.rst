Global route and the spine's horizontal wiring
==============================================

Runs: four global routes of the clock-tree database, with 8 threads, between commits 00a5028 and
3440944. The settings of the second and third runs were not kept; the first and last are in the
table.

The first global route, with the flow's stock layer adjustments, left 3,521 tracks over capacity on
3,477 gcell edges, all horizontal, at the centre of the spine. The congestion map showed the way
return buses and the probe's syndrome trees fighting for M2, M4 and M6 in the 38 um spine, while M6
over the two macro rows stayed almost empty. The macros block only M1 to M4, so M5 to M7 over the
rows are free but for the straps.

The fix keeps less capacity back on M5 to M7 (0.15) than on M2 and M3 (0.25), which hold the pin
access of the spine, and M4 (0.2), and routes clocks on M4 to M7 only. The long nets of the spine
then climb over the macro rows, as the plan intended for the returns.

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow (tracks)
     - Slack on global-route wires, SS
   * - first, stock adjustments
     - 3,521
     - -107 ps
   * - second
     - 5,251
     - -119 ps
   * - third
     - 962
     - +47 ps
   * - fourth, as committed
     - 49
     - +46 ps

The remaining 49 tracks were all over the adjusted capacity only, with free tracks left, and
detailed routing finished with no marker (see the routed run).
