Outline at 62% and closure
==========================

Runs: ``make final`` and a whole ``signoff run signoff/cedar_emt.toml --record`` at commit 7958f25,
8 to 12 threads, with the project's own checks on the same block. The RTL is the frozen one of
e1272da. Earlier runs at the new outline, named below, decided the changes between a87b414 and
7958f25.

Outline
-------

The die-area goal asks for 62% +/- 0.5 points of the area that macros and halos leave, 88,500 to
88,760 um2. The width is fixed by the macro rows, so the core is 769 rows (207.63 um) tall, and the
macro script moves the north row down by 6 nm to where its mirrored pins meet the M4 tracks. We
kept the width rather than take 8 rows off and add 2.7 um at the centre, because every overflowed
edge of the earlier global routes was horizontal, and only height adds horizontal tracks.

.. code-block:: text

   FAIL  starting utilization of the spine    60.61% in 2_floorplan.odb.def (64.4% in this layout) of 16416 um2 left by macros and halos, 62 +/- 0.5
   PASS  starting utilization of the spine    61.92% in 2_floorplan.odb.def (66.1% in this layout) of 16068 um2 left by macros and halos, 62 +/- 0.5
   PASS  macro pins on the M4 tracks          0 macros off

The first line is the tightened floorplan check on the placed block of ``07_scan_restitch``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 07_scan_restitch
     - this run
   * - die
     - 426.978 x 208.44 um, 88,999 um2
     - 426.978 x 207.63 um, 88,653 um2
   * - starting utilization
     - 60.61%
     - 61.92%
   * - north row top edge
     - on the core edge
     - 6 nm below it

Global route
------------

The first run at the new outline with the settings of ``07`` ended its global route 41 tracks over
adjusted capacity on 40 edges (``images/08_congestion_before.png``). All were horizontal, one track
each, in the spine between x = 90 and 370 um, and most sat where a 600 um2 patch east of the centre
held 602 hold buffers at 95% density. Three causes were found and fixed in ``flow/global_route.tcl``
and ``flow/route.mk``:

* The return crossbar ran through the spine, while the plan puts it over the macro rows. The
  2,000 return nets of 30 um or more now get M6 and M7.
* M4 to M7 kept back 15 to 20% of their tracks, though they reach no cell pin. They now keep 10%.
* After the repairs, the hook routed every net again from scratch, which left 24 edges over where
  the repairs' own incremental routes had left 4. That full route is gone, and the first route gets
  100 rounds.

With these, three routes of the same netlist ended 4, 12 and 19 tracks over, again one track per
edge in the spine, and the signed-off block is the last (``images/08_congestion_after.png``). The
global route does not reach zero, so detailed routing started with 19 edges over adjusted capacity,
each with free tracks, and ended with 0 markers. The two maps are drawn by
``flow/congestion_image.py`` from the congestion reports of those routes and scaled to 854 pixels.
Setup read at the global route improved far more:

.. list-table::
   :header-rows: 1

   * - Figure
     - 07_scan_restitch
     - this run
   * - tracks over adjusted capacity, final global route
     - 94
     - 19
   * - setup at SS, estimated from the global routes
     - -187.8 ps
     - -8.9 ps
   * - router markers after detailed routing
     - 0
     - 0

Hold buffers
------------

``make report-hold-buffers`` counts the repair's hold cells by what they drive, and lists the clock
gates whose registers take most of them with the branches that launch into those registers.

.. list-table::
   :header-rows: 1

   * - Kind
     - 07_scan_restitch
     - this run
   * - scan input (SI)
     - 421
     - 323
   * - data input
     - 2,969
     - 3,278
   * - macro input
     - 20
     - 71
   * - chained behind another
     - 1,868
     - 1,693
   * - total
     - 5,278
     - 5,365

The count did not come down. The report shows that gated against free branches is not the main
cause: each gate's branch is tight (1 to 5 ps inside), and the lag between a launching and a
capturing branch is -13 to +10 ps on the buffered paths. What fails is short register-to-register
paths. A zero-logic transfer, such as the request records of the probe or the return stages behind
their capture registers, has about 36 ps of clock to QN at FF, against 13 to 17 ps of OCV on the
unshared part of the tree, 8 ps of uncertainty, the 5 ps margin and the hold time. The largest
groups at FF, counted on the global-route database of the first run at the new outline, are the 128 input registers (613 cells, whose minimum input delay is 0 from the mean
arrival), the return half stages (about 1,170), the probe records (about 1,100) and the capture
registers behind macros clocked up to 70 ps ahead of them (323).

Two changes of the tree were tried on the placed block of ``07`` and dropped. Bringing every leaf up
to the latest cut the total hold miss from -4,419 to -1,570 ps but doubled the endpoints just under
the margin, and the repair then padded more (3,638). Delay buffers ahead of each leaf that launches
a hold miss cut the clock-tree stage from 2,133 to 1,351 cells, but the global-route stage added
2,231 where it had added 1,494, so the block ended with about as many.

Macro inputs
------------

The first sign-off at the new outline failed two checks, which the next run fixed:

.. code-block:: text

   fail hold/func/FF: -0.001688 ns (at least 0), north[0].u_pair.write_data[68]$_DFF_P_/QN to north[0].u_pair.u_east.u_macro/wd_in[68]; 4 of 43257 endpoints miss
   fail drop/VDD: 3.0763 % (at most 3), 21.5 mV at macro_clock_north_0_branch (213.57, 105.57)

The flow had seen +10.8 ps on that hold path. Its extraction reads the long macro clock branch of
north pair 0 about 16% faster than sign-off's (repeater and leaf stages 41 and 37 ps, against 49 and
43), so the macro was clocked 13 ps later at sign-off than in the flow. The repair hook now times the
branch cells and nets 20% late, which brings those stages within 2 ps of sign-off's. A first try,
15 ps more hold uncertainty at every macro clock pin, padded 5,093 inputs at the tree stage and was
stopped before routing.

The drop sat at the clock root, where 14 of the 18 branch buffers (BUFx12f) stood on the root
driver. They now stand 10 um from it towards their mouths.

Scan enable
-----------

The shift constraints no longer hold ``scan_en`` by case analysis, so its paths to the 19,224 SE
pins (19,065 scan flops and 159 clock gates) are timed at 10 ns.

.. list-table::
   :header-rows: 1

   * - Corner
     - setup of scan_en paths
     - hold of scan_en paths
   * - SS
     - +4,378 ps (``south[0].u_pair.capture[1].data_q[63]``)
     - +100.5 ps (``u_probe.read_data[63]``)
   * - TT
     - +4,833 ps
     - +84.2 ps
   * - FF
     - +5,071 ps
     - +69.7 ps

Before, none of these paths was timed in either mode.

Supply pins
-----------

The M9 straps were pins of the grid, which pdngen keeps at the length of its own grid area, 9 nm
past the core. They now run to the die edge as plain straps, and the pins are made from them.

.. list-table::
   :header-rows: 1

   * - Figure
     - 07_scan_restitch
     - this run
   * - M9 straps and pins, y
     - -0.009 to 208.449 um
     - 0 to 207.63 um
   * - LEF and DEF shapes outside the outline
     - 40 pin shapes, and every obstruction
     - none (346 LEF and 248,072 DEF shapes checked)

Sign-off
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 235 s
   PASS  ir           2 of 2 items passed, 459 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cedar_emt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 07_scan_restitch
     - this run
   * - setup, functional, SS / TT / FF
     - +24.7 / +125.4 / +178.3 ps
     - +31.9 / +132.5 / +185.0 ps
   * - hold, SS / TT / FF
     - +23.8 / +14.6 / +7.6 ps
     - +25.0 / +15.5 / +5.7 ps
   * - setup, scan shift, SS
     - +5,580 ps
     - +4,378 ps, now on scan_en
   * - IR drop VDD / VSS
     - 2.60% / 2.47%
     - 2.53% / 2.36%
   * - power (estimate)
     - 289.3 mW
     - 289.0 mW
   * - clock latency, skew, port skew at SS
     - 306, 54.8, 28.0 ps
     - 312.5, 64.2, 34.5 ps
   * - placed cells, cell area
     - 62,301, 11,194 um2
     - 61,373, 11,218 um2
   * - SLVT share
     - 3.6%
     - 2.6%
   * - control mutants
     - 85%
     - 90%

The project's own checks passed on this block: the four-state run, scan shift through all 16
chains and equivalence of the routed netlist, the floorplan check (on the placed block, as CI runs
it), SLVT share, bank groups, clocks, and the hand-off views with their check and its three damaged
copies. On the routed DEF the floorplan check's scan-enable rule counts 14,304 of 19,065 SE pins,
because the repairs put inverter pairs into the scan-enable tree, which the rule does not follow.
That tree also grew to a chain of 15 buffers (1.34 ns at SS), which shift timing passes.

Not met: the global route ends 19 tracks over adjusted capacity, and the hold buffers stay at 5,365.
The hold margin at FF is 5.7 ps, which covers the 4 to 6 ps that flat timing at the top is known to
cost.
