Outline at RTL freeze
=====================

Run: ``make final`` with ``DIE_AREA`` and ``CORE_AREA`` of 426.978 x 207.576 um in
``flow/floorplan.mk``, 8 threads, on the RTL of commit e1272da. The run was not committed.

At RTL freeze the outline is set from the measured cell area. The standard cells, scan flops and
tap cells take 9,948 um2 at the start of placement, and 62% of the spine asks for a spine of
37.58 um, so we tried a core 0.864 um lower, 207.576 um, which is still 24 nm more than a multiple
of 48 nm and keeps the north row's M4 pins on their tracks.

The flow reached GDS, but the floorplan check failed on the macro rows:

.. code-block:: text

   FAIL  macro rows flush and in order        south on y 0.000, north on y 207.576, 18 wrong
   PASS  starting utilization of the spine    62.3% in 2_floorplan.odb.def (66.5% in this layout) of 15965 um2 left by macros and halos, 62 +/- 2

The flow cuts the core to whole rows of 0.27 um, so the core ended at 207.36 um, and the macro
placer refused the north row at the die edge and put it 0.192 um lower. A height that is both
whole rows and 24 nm past a multiple of 48 nm comes only every 8 rows (2.16 um). The nearest
heights are 208.44 um (spine 38.44 um, 60.6%) and 206.28 um (spine 36.28 um, 64.2%). The outline
stays at 426.978 x 208.44 um, the nearer step, and ``doc/plan.rst`` gives the derivation.

.. list-table::
   :header-rows: 1

   * - Figure
     - 208.44 um core
     - 207.576 um core (this run)
   * - core height as built
     - 208.44 um
     - 207.36 um
   * - north row flush with the core edge
     - yes
     - no, 0.192 um low
   * - starting utilization of the spine
     - 60.6%
     - 62.3%

Not run: sign-off, since the floorplan itself was wrong.
