Release 1.3: the block's share of the supply drop
=================================================

Release 1.2 signed off with a static drop of 20.62 mV on VDD (2.95%) and 18.37 mV on VSS (2.62%),
which left the top almost nothing of the specification's 3%. Release 1.3 gives the block 2.4%
(16.8 mV) and lays the 1.2 design out again with added straps where the drop map of 1.2 shows the
current (Cedar-EMT design plan, Release 1.3). Run 4 is the release: sign-off gives 14.77 mV
(2.11%) on VDD and 13.48 mV (1.93%) on VSS, both in the macro field, with every other goal met.

Every run used 8 threads. Runs 1 and 2 were stopped before sign-off, run 3 was signed off and
missed the latency band, run 4 was signed off in full, and run 5, a correction of one strap of
run 4, failed setup after routing.

Drop map of 1.0 and 1.2
-----------------------

``make ir-map`` on the clean sign-off runs of 1.0 and 1.2 (``images/ir_1_0.png``,
``images/ir_1_2.png``) puts every worst point in the spine rows. 1.0's lie on its clock leaf
buffers at x 84 um. 1.2's VDD point is the result register ``u_result.res_data[127]`` at
(426.2, 113.1) um, east of the last M9 stripe, beside the leaf driver ``clock_leaf_179`` and the
free buffers of the ungated result registers, and a third of its drop is in the rails. 1.2's VSS
point is the gate copy ``u_probe.record[7].u_key_gate.u_cell_copy151`` beside ``clock_leaf_21``
(BUFx12f, 53.9 uW), with 10.4 mV in M6 and M7 straps.

::

  Worst path, from the M1 node at (71.487, 102.060) to M9 at (69.313, 112.627), 50 steps:
    M1/M2 rails            2.38 mV   13.0%  M1 0.28  V1 0.78  M2 1.33
    via stack M2 to M5     1.02 mV    5.6%  V2 0.29  M3 0.00  V3 0.43  M4 0.00  V4 0.30
    M5 straps              2.62 mV   14.2%
    M6 straps              5.14 mV   28.0%
    M7 straps              5.26 mV   28.6%
    M8 straps              0.93 mV    5.1%
  Model against the voltage file: worst pin 18.36 mV against 18.37 mV (-0.002 mV)

The worst macro-field node is 15.13 mV on VDD and 13.63 mV on VSS in 1.2 (15.11 and 13.61 in
1.0), so the macro grid was left as it is.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 6 40 54

   * - Run
     - Change
     - Outcome
   * - 1
     - at the floorplan: M8 at a 10.8 um pitch over the whole die, and an M7 pair beyond the last
       M9 stripe
     - The placer read the new grid and placed the design anew: pair skew 1,332 of 6,057 over
       the bound, 10 edges over on the global route, and after the routed repair -109.6 ps of
       setup on ``u_probe.read_data[71]``, whose nets detoured round the root (a 41 um net routed
       in 82 um). Stopped.
   * - 2
     - at the floorplan: M8 straps over the spine only
     - The global placement still differed from 1.2's (``3_3_place_gp``), and the macro window
       hook stopped: south pair 3 at SS, lead 180.5 ps outside -7.5 to 138.1 ps. Stopped.
   * - 3
     - 1.2's grid at the floorplan, and the M8 spine straps and the east M7 pair joined before
       the global route (``flow/1_3/grid.tcl``)
     - Placement and clock tree equal to 1.2's, component for component. 6 edges over, routed
       repair at +55.1 ps. Sign-off: 15.98 mV (2.28%), but the mean register clock arrival 317.8
       and 236.0 ps at SS and TT, 0.24 and 0.45 ps above the band, because the route of the trunk
       net ``clknet_0_clk`` grew from 211 to 227 um.
   * - 4
     - run 3 and two short M7 pairs over the spine west of the root, placed where 1.2's global
       route leaves M7 tracks spare (``make strap-tracks-1.3``); a third gap had none
     - Released. 4 edges over, routed repair at +11.8 ps. Sign-off passes every check but the
       record, which had no 1.3 rows yet: 14.77 mV, arrival 314.6, 233.2 and 188.2 ps. The
       spine pair 9 um east of x 67 um misses the strap-track rule by 2 tracks (below).
   * - 5
     - run 4 with that pair 10.5 um east of x 67 um, where 1.2's global route leaves spare tracks
     - 5 edges over; the routed repair stopped at -130.5 ps of setup. Not signed off.

The IR estimate of the layout tool (``make ir-estimate-1.3``) judged runs 3 and 4 on 1.2's
routed cells before any routing: 17.0 and 16.8 mV with run 3's additions, 14.3 and 13.1 mV with run
4's, against 21.5 and 20.0 mV with 1.2's grid. On 1.2 it reads every standard cell within -0.3 to
+1.8 mV of sign-off (mean +0.1 mV), and the macros 2 to 7 mV high. On the global routes of run 3 the
estimate first read 13.6 mV, because cells added after the floorplan were not yet joined to the
rails there; ``scripts/ir_estimate.tcl`` now joins them first, and then reads the routed figures.

The strap scan behind run 4 tried offsets of 3 to 18 um east of each of the M7 pairs at x 45, 67
and 88 um, and chose 10 um and 9 um. It placed those pairs 0.216 um west of where they are (VSS at
x 44.712 um, where the strap lies at 44.928 um). ``make checks-1.3`` in the clean ``make
signoff`` counted the straps as built, and the VDD strap 9 um east of x 67 um leaves 2 tracks too
few at y 88.6 um:

::

  M7 VDD x 76.616-77.160 y 78.800-126.800: 170 gcells, 11 tracks (up to 7 in one gcell),
    1.2 usage up to 6 (own spare down to -5), spare left -2 at y 88.635 (capacity 47 -> 25, usage 27)
  FAIL: M7 VDD x 76.616-77.160 y 78.800-126.800: spare left -2 at y 88.635

The scan again at the true places leaves spare tracks east of x 67 um only at 10.5 um (3 and 2),
and none east of x 88 um. Run 5 moved that pair to 10.5 um. Its global route read the register
clock 2.9 ps earlier at SS than run 4's and ended 5 edges over, but after detailed routing the
routed repair stopped at -130.5 ps of setup (three rounds, the third undone), so run 5 was not
signed off. The miss of run 4 stands in ``signoff/pending``; 1.3's own global route has no
overflowed edge near that strap.

Release figures
---------------

Run 4, against the clean ``make signoff`` of 8bc725d for 1.0 and 1.2. Slack, latency and power from
sign-off, drops from ``make ir-map``, hold cells from ``make report-hold-groups``, overflow from the
global-route stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.2
     - 1.3
   * - VDD worst drop, where
     - 17.70 mV (2.53%), clock leaf buffer, spine x 84.7 um
     - 20.62 mV (2.95%), result register, east edge x 426.2 um
     - 14.77 mV (2.11%), macro south[6] west, x 294.0 um
   * - VSS worst drop, where
     - 16.49 mV (2.36%), clock leaf buffer, spine x 84.1 um
     - 18.37 mV (2.62%), gate copy, spine x 71.6 um
     - 13.48 mV (1.93%), macro north[6] west, x 294.0 um
   * - spine worst, VDD / VSS
     - 17.70 / 16.49 mV
     - 20.62 / 18.37 mV
     - 13.25 / 12.42 mV (macro branch buffers, x 100 um)
   * - 1.2's worst points, VDD / VSS
     -
     - 20.62 / 18.37 mV
     - 11.99 / 11.70 mV
   * - largest rail piece current
     - 35.1 uA
     - 48.4 uA
     - 45.8 uA (bound 50)
   * - setup, SS / TT / FF
     - +31.9 / +132.5 / +185.0 ps
     - +26.3 / +166.1 / +214.3 ps
     - +23.8 / +158.5 / +205.6 ps
   * - hold, SS / TT / FF
     - +25.0 / +15.5 / +5.7 ps
     - +10.4 / +15.3 / +8.6 ps
     - +11.5 / +15.2 / +6.7 ps
   * - mean register clock arrival, SS / TT / FF
     - 312.5 / 230.4 / 185.8 ps
     - 312.8 / 231.7 / 187.1 ps
     - 314.6 / 233.2 / 188.2 ps
   * - port skew at SS, functional / shift
     - 34.5 / 37.7 ps
     - 25.7 / 34.2 ps
     - 26.6 / 34.0 ps
   * - placed cells, cell area
     - 61,373, 11,218 um2
     - 59,466, 10,984 um2
     - 58,720, 10,957 um2
   * - power, of it clock tree
     - 289.0, 11.4 mW
     - 290.9, 16.1 mW
     - 291.0, 16.1 mW
   * - hold cells: inputs / transfers / capture / SI / macro inputs / chained
     - 312 / 2,194 / 0 / 303 / 863 / 1,693 (5,365)
     - 142 / 467 / 12 / 176 / 678 / 126 (1,601)
     - 144 / 439 / 35 / 169 / 591 / 128 (1,506)
   * - global route, edges over
     - 19
     - 4
     - 4
   * - zero-logic transfers over 8 ps at FF
     - 4,738 of 5,891 (1.0 tree rebuilt)
     - 1,413 of 6,066
     - 1,413 of 6,066 (1.2's tree)

Power by group moves by less than 0.1 mW in every group: the layout keeps 1.2's cells but for 95
fewer hold cells and 651 fewer logic cells from the repairs.

1.3's worst point is now a macro, where the split is 6.69 mV in M6 straps, 3.26 mV in M7 and
1.76 mV in M5 on VDD. The macro field keeps 2.0 mV to the share, and a later release that needs
more would strengthen M6 over the macro rows.

Macro windows
-------------

The window hook reads the leads on placement parasitics, at the clock-tree stage. Against the
routed leads of run 4 (the shorter lead of each pair, ``make check-clocks`` on sign-off's
parasitics), the hook's estimate at FF was high by 3.5 to 14.4 ps at 14 pairs (north 7 and 8 the
most) and low by 1.7 to 10.2 ps at four (north 5, south 2, 3 and 5), 5.1 ps high on average. At SS
it was high by up to 22.2 ps (south 6) and low by up to 10.6 ps (north 5). Against 1.2's routed
leads the same estimate was high by up to 16.9 ps at FF (north 7). Every routed lead lies in its
window: 30.3 to 85.3 ps at FF with at least 17.7 ps of macro input hold slack, and 57.3 to 136.0 ps
at SS. 1.3 keeps the hook and the tree of 1.2 (Cedar-EMT design plan, Release 1.3, Latency and
macro windows), and the hold repair pads 591 macro inputs (678 in 1.2).

Run 5 rebuilt: the path and the cause
-------------------------------------

Run 5's databases were kept from a copy of the 1.3 tree whose only change is the offset of that
pair (10.5 um in ``flow/1_3/grid.tcl``), a one-off setting that 1.3's flow never took. Read with
``scripts/timing_ends.tcl`` on its routed DEF and the flow's extraction at SS (1.35 GHz), 91 ends
miss setup. The worst is the select flag of north pair 1 into the way 0 half stage, edge 6 to
edge 7 of the return crossbar:

::

  -130.4  north[1].u_pair.select[1]$_DFF_P_/QN -> way_return[0].u_return.halves.half_stage[0].data_q[469]/D
   -81.8  u_probe.way_slot[0].u_decoder.syndrome[5]/QN -> u_probe.read_data[37]/D
   -54.8  u_probe.slot_match[2]/QN -> u_reorder.buffer[3].entry_q[108]/D

The same path has +36.7 ps in run 4. Its seven cells are those of run 4 in size and place, but
smaller and LVT in run 5 (SDFHx1 for SDFHx2, INVx1 and BUFx3 for SLVT INVx2 and BUFx4f, LVT OAI22xp5
and INVx2 for SLVT), and the OAI22xp5 now drives its 10.4 fF at 268 ps of slew. Those sizes are the
work of the area recovery on the routed block (``flow/1_2/area_recovery.tcl``), not of the strap.
The extraction there does not reach the timer unless the router is asked for it
(``tools/README.rst``, Routed repair of 1.4), so ``repair_timing -recover_power`` that follows read
wires estimated from placement, as the route logs of runs 4 and 5 warn, and sized cells down against
slack that the routed wires did not leave: 12,567 cells in run 4 and 11,536 in run 5. The routed
setup at the start of the routed repair was -101.3 ps in run 4 and -133.5 ps in run 5. Run 4's three
rounds sized the critical cells back up and ended at +11.8 ps, while run 5's first round reached
-130.5 ps and the two after it were undone, the router reporting the wires around the crossbar as
crowded. Which of the two runs recovers is chance, because the recovery's sizes are not read on the
wires that decide.

The route stage of run 5 was rebuilt once, on its own global route, with the recovery reading the
routed extraction (a one-off setting, at 7 threads). The recovery then sized 15,502 cells from +40.2
ps to +11.9 ps on the routed wires, setup read +7.1 ps after the block was routed again, and the
routed repair ended at +11.0 ps of setup and +10.0 ps of hold:

.. list-table::
   :header-rows: 1

   * - Route stage of run 5
     - Routed setup before repair
     - After the routed repair
     - Hold after the repair
   * - recovery on placement estimates (run 5)
     - -133.5 ps
     - -130.5 ps
     - +9.7 ps
   * - recovery on the routed extraction (rebuilt)
     - +7.1 ps
     - +11.0 ps
     - +10.0 ps

1.3's flow stays as it is, so that ``make`` still rebuilds run 4. Release 1.4's hook after the
detailed route sizes cells on the routed extraction (``tools/detail_route_1_4.tcl``).

Clean rebuild
-------------

``make signoff`` on a clean clone of commit ce51773 (107 minutes, 8 threads, the first 29 beside CI
on another clean clone, which passed in 29 minutes 27 seconds) rebuilt run 4's routed DEF byte for
byte and gave SIGNOFF PASS on 1.0 (29 passed), 1.1, 1.2 and 1.3 (30 passed each). It stopped at the
strap-track check in ``make checks-1.3``; with that miss listed (commit 001823e), ``make checks-1.3
handoff handoff-check`` in the same build passed in 12 minutes. ``signoff run
signoff/cedar_emt_1_3.toml --release`` on that build gave SIGNOFF PASS (30 passed).

::

  SIGNOFF PASS cedar_emt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS cedar_emt_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS cedar_emt_1_2: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS cedar_emt_1_3: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS  no rail piece carries more than 50.0 uA
  scan_shift: PASS, 16 chains over 2404 edges
  handoff-check: PASS

What was not done
-----------------

The clock cells were not moved or resized: the largest rail piece current stays under the plan's
bound. The pair-skew bound, a global route with no overflow and the spare tracks at one spine strap
stay missed and listed in ``signoff/pending``. The macro field's M6 was not strengthened. The
hand-off views of 1.3 were checked on run 4's block and on the clean rebuild; the stripe-current
page was compared with the clean rebuild's own by ``make checks-1.3``.
