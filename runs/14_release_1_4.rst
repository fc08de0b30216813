Release 1.4: the 1.5 GHz grade
==============================

Release 1.4 is the 1.3 block at 666.6 ps, with the 1.1 function, the same outline, pins, macros and
macro placement, synthesized and laid out anew in the flow variant ``1_4`` (Cedar-EMT design plan,
Release 1.4). Run 5 is the release: sign-off gives SIGNOFF PASS (29 passed) at 1.5 GHz with +25.7 ps
of setup at SS and +7.5 ps of hold at FF, 3.7% SLVT cells, and a static drop of 13.78 mV (1.97%) on
VDD and 12.88 mV (1.84%) on VSS against the block's 2.4%. No RTL change was needed.

Every run used 8 threads and the same synthesis, placement and tree. Run 1 is the trial route on
the floorplan's grid, run 2 joined the grid additions, runs 3 and 4 moved the macro branches on
the global routes, after the hold repair and before it, and run 5 is run 2's flow with the windows
read there and not moved. Runs 2, 4 and 5 were signed off in full.

Paths at 666.6 ps
-----------------

The 1.1 sources synthesized at 666.6 ps give 48,311 cells (48,286 at 740.7 ps). Placed on the
1.3 floorplan with ideal clocks, only ``rst_n`` fails (``scripts/timing_ends.tcl`` on
``3_place.odb``):

::

  Setup ends at SS below 0.0 ps: 154, .../1_4/3_place.odb, clocks ideal, parasitics placement
  unit           ends     worst
  u_status         26     -48.5
  u_result        128     -33.1

After the tree, before the tree stage's setup repair, 1,310 ends fail, the worst the registered
reset into the clock-gate copies at -1,096 ps, a net of 2,049 loads that has no buffers until that
repair. The repair ends at +28.7 ps on placement parasitics. No stage needed RTL work.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 6 34 60

   * - Run
     - Change
     - Outcome
   * - 1
     - synthesis at 666.6 ps, 1.3's floorplan, tree structure and hooks; global route on the
       floorplan's grid (1.0's); the routed block's area recovery on the routed extraction
     - Global route +2.6 ps (the flow's estimate), 2 edges over. Routed setup before the
       repair +26.3 ps, after it +26.3 ps, hold +10.1 ps. The strap scan ran on this route,
       which ``make grt-1.4-trial`` rebuilds byte for byte.
   * - 2
     - the grid additions (``flow/1_4/grid.tcl``) joined before the global route
     - Global route -44.3 ps, 7 edges over. Routed +7.5 ps before the repair and +12.9 ps after.
       Signed off in full: all items but ``record`` passed (no rows yet), setup +25.7 ps and hold
       +7.5 ps at sign-off, 13.78 mV (1.97%) on VDD and 12.9 mV (1.84%) on VSS, 1,889 hold cells
       (1,075 at macro inputs).
   * - 3
     - the macro window pass again on the global routes, after the stage's hold repair
     - The first try stopped at north and south pair 8, whose leads at FF read 24.9 and 31.5 ps
       against 35.3 and 37.1 ps with their branches already on the clock pin's net; the pass now
       leaves such a lead to the hold repair. Global route -41.4 ps, 10 edges over, routed
       +12.8 ps before the repair and +12.7 ps after, 1,812 hold cells (976 at macro inputs).
   * - 4
     - the window pass moved ahead of the stage's hold repair, on a first global route
     - Global route -14.8 ps, 7 edges over. Routed +7.1 ps before the repair and +10.7 ps after,
       1,655 hold cells (830 at macro inputs). Signed off in full: every item but the goals
       passed (setup +19.4 ps, hold +7.6 ps), and the register clock arrival missed 1.1's band at
       every corner, 322.9 / 241.2 / 196.5 ps against at most 317.6 / 235.5 / 190.9 ps. To bring
       leads inside, the pass had hung the branches of north pair 7 and south pairs 0 and 1 on
       the clock pin's net and those of south pairs 2 and 6 on the root's net, so the root's input
       came 2.7 ps and its output 5.6 ps later at SS than in run 2, and the root padding can only
       delay. Not released.
   * - 5
     - run 2's flow, with the windows read, not moved, at the end of the global-route stage
     - The same global route as run 2 (-44.3 ps, 7 edges over) and the same routed DEF and
       netlist, byte for byte; every lead inside its window at SS and FF on the final global routes.
       Signed off in full: SIGNOFF PASS (29 passed), setup +25.7 ps at SS, hold +7.5 ps at FF,
       arrival 316.2 / 235.3 / 190.4 ps, 1,889 hold cells. The release.

Global route and routed setup
-----------------------------

Each run's worst setup at SS on the global routes, by the flow's own estimate at the end of the
stage, and after detailed routing, by the routed repair's extraction before and after its rounds:

.. list-table::
   :header-rows: 1

   * - Run
     - Global route
     - Routed, before repair
     - Routed, after repair
   * - 1
     - +2.6 ps
     - +26.3 ps
     - +26.3 ps
   * - 2
     - -44.3 ps
     - +7.5 ps
     - +12.9 ps
   * - 3
     - -41.4 ps
     - +12.8 ps
     - +12.7 ps
   * - 4
     - -14.8 ps
     - +7.1 ps
     - +10.7 ps

No run lost more than 20 ps between its global route and its routed block. Run 2's global route
read -44.3 ps on ``u_probe.read_data[16]`` into the eight entries of ``u_reorder.buffer``: the
stage's own repair had ended at +22.1 ps, and the slack fell when the hook's hold chains and root
pads were joined and 1,499 nets were routed again round 17 overflowed edges, before any cell was
changed, so the estimate of that net's detour set the figure. Routed, the same ends have
+30.9 ps and more at sign-off.

The routed block's area recovery sizes cells on the routed extraction
(``tools/detail_route_1_4.tcl``). In 1.3 it read placement estimates, which left run 4 of 1.3 at
-101.3 ps and run 5 at -133.5 ps before their routed repairs (run record of 1.3, Run 5 rebuilt).
Here the routed setup before the repair lies between +7.1 and +26.3 ps in every run.

Macro windows on three kinds of wire
------------------------------------

Each pair's lead, its mouth registers' mean clock arrival less its west macro's, as the tree hook
reads it on placement parasitics (``macro_windows.txt``), as the end of the global-route stage
reads it (``macro_windows_grt.txt``), and on the routed block with sign-off's extraction (``make
check-clocks``), run 5, in ps:

.. list-table::
   :header-rows: 1

   * - Pair
     - FF, placement
     - FF, global route
     - FF, routed
     - SS, placement
     - SS, global route
     - SS, routed
   * - north 0
     - 56.6
     - 49.1
     - 53.2
     - 98.6
     - 85.5
     - 93.1
   * - north 1
     - 60.6
     - 49.0
     - 50.6
     - 98.2
     - 78.2
     - 81.7
   * - north 2
     - 48.0
     - 45.7
     - 45.7
     - 81.8
     - 77.2
     - 79.9
   * - north 3
     - 68.7
     - 65.0
     - 65.1
     - 120.2
     - 111.3
     - 110.4
   * - north 4
     - 67.5
     - 63.3
     - 69.4
     - 121.6
     - 113.4
     - 121.0
   * - north 5
     - 69.4
     - 60.1
     - 62.1
     - 113.9
     - 100.4
     - 103.6
   * - north 6
     - 45.9
     - 42.4
     - 51.0
     - 80.2
     - 73.8
     - 92.1
   * - north 7
     - 55.4
     - 44.4
     - 35.4
     - 96.8
     - 80.7
     - 72.0
   * - north 8
     - 55.7
     - 38.9
     - 25.1
     - 92.7
     - 69.2
     - 53.9
   * - south 0
     - 54.7
     - 45.9
     - 42.6
     - 98.8
     - 85.5
     - 91.3
   * - south 1
     - 59.7
     - 52.5
     - 52.7
     - 109.1
     - 96.8
     - 102.0
   * - south 2
     - 48.0
     - 44.8
     - 35.7
     - 80.1
     - 74.7
     - 59.5
   * - south 3
     - 71.6
     - 66.0
     - 67.1
     - 123.7
     - 111.9
     - 115.6
   * - south 4
     - 42.9
     - 42.7
     - 47.0
     - 76.5
     - 75.2
     - 81.8
   * - south 5
     - 69.5
     - 60.8
     - 66.2
     - 114.8
     - 102.0
     - 109.4
   * - south 6
     - 42.5
     - 38.2
     - 38.5
     - 77.2
     - 69.7
     - 68.8
   * - south 7
     - 55.0
     - 40.5
     - 53.0
     - 84.9
     - 60.8
     - 81.1
   * - south 8
     - 56.1
     - 44.2
     - 39.7
     - 95.1
     - 77.0
     - 73.9

Against the routed lead, the placement reading is 7.1 ps long on average at FF (-5.1 to +30.6 ps)
and 9.6 ps at SS (-11.9 to +38.8 ps), and the global-route reading -0.4 ps at FF (-12.5 to
+13.8 ps) and -2.7 ps at SS (-20.3 to +15.3 ps). The global routes agree better on average, but
north pair 8 still reads 13.8 ps long at FF and south pair 2 9.1 ps. The hold repair on the global
routes pads the macro inputs of the short leads (1,075 cells), and every lead is inside its window
at the end of that stage. Moving the branches there instead (runs 3 and 4) cut those cells to 830
but took the registers' clock out of 1.1's band, so run 5 only reads them.

Sign-off and the project's checks
---------------------------------

``signoff run signoff/cedar_emt_1_4.toml --record`` on run 5 (8 cores, 20 minutes):

::

  PASS  slack        36 of 36 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
        note: all: 100.0% by the design's own bench alone, which is what binds at a release
  PASS  drc          3 of 3 items passed
  PASS  goals        9 of 9 items passed
  figures: bench_lookups_per_us=1458 synth_cells=48275 die_area_um2=88653 core_area_um2=15794
    cell_area_um2=11362 wire_length_um=1.6333e+06 power_mw=324.79 period_ns=0.6666
    setup_slack_ns=0.025679 hold_slack_ns=0.007486
  SIGNOFF PASS cedar_emt_1_4: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``signoff run signoff/cedar_emt_1_4.toml --release`` on the same block (6 cores, 29 minutes) gave
SIGNOFF PASS (30 passed, the record within 2% of the rows just written), with 17 of 20 control
mutants caught by the design's own bench (survivors 94, 95 and 103; three proved to change no
output, 92 and 110 set aside).

The project's checks on run 5's block, each by its own ``make`` rule: floorplan check (starting
utilization 62.11%, chains by clock branch), SLVT share 3.7%, the bank-group table below, the
clock report (macro leads 25.1 to 72.6 ps at FF, input hold slack at least 19.0 ps), pair skew
(failed as listed), scan shift through all 16 chains, equivalence of the 1.4 sources with the
synthesized netlist and with the routed netlist after one reset tick (EQUIVALENT, exit 0), hold
cells (144 / 360 / 8 / 157 / 1,075 / 145 = 1,889), power by group, the drop map, the rail current
bound (43.8 uA at most), the strap tracks on the trial route (4 to 20 spare), the worst paths,
the stripe currents and the hand-off check against 1.0's abstract and pin order. The four-state
run of the 1.4 sources ran on run 2's build of the same sources.

The five worst setup paths at SS and hold paths at FF, ``make timing-ends-1.4`` on sign-off's
extraction (no setup end below +10 ps; 45 hold ends below +10 ps, the worst +7.4 ps):

::

  Setup at SS    slack  unit       start -> end
                 25.1  u_probe    u_probe.way_slot[4].u_decoder.syndrome[5] -> u_probe.read_data[75]
                 28.7  u_probe    u_probe.way_slot[4].u_decoder.syndrome[5] -> u_probe.read_data[72]
                 29.6  u_probe    u_probe.record[9].key_q[34] -> u_probe.slot_match[6]
                 30.9  u_reorder  u_probe.slot_match[2] -> u_reorder.buffer[3].entry_q[2]
                 32.1  u_reorder  u_probe.slot_match[2] -> u_reorder.buffer[5].entry_q[2]
  Hold at FF      7.4  south[5]   u_probe.record[10].key_q[44] -> south[5].u_pair.address[2]/SI
                  7.7  way_return way_return[0]...half_stage[0].data_q[302] -> ...compare_word[302]
                  7.7  way_return way_return[1]...half_stage[0].data_q[507] -> ...compare_word[507]
                  8.8  u_request  req_data[30] -> u_request.beat[30]
                  9.0  u_probe    north[7].u_pair.capture[0].data_q[110] -> u_probe.pass[12].key_q[72]/SI

Bank groups at 1.5 GHz, ``make check-bank-groups`` with sign-off's SS extraction (1.3's slack at
1.35 GHz beside it):

::

  Table     Group  Pairs             1.4 slack  1.3 slack  Worst part  Distance  Routed  Cycles
  way 0     0      north 0, north 1        124         94  return           288     484       8
  way 0     1      north 2, north 3        124        189  return           193     406       8
  way 0     2      north 5, north 6        105        119  return           246     435       8
  way 0     3      north 7, north 8         71         45  into mouth       341     514       8
  way 1     0      south 0, south 1        121         80  return           308     499       8
  way 1     1      south 2, south 3        121        127  return           213     401       8
  way 1     2      south 5, south 6        104         59  into mouth       237     416       8
  way 1     3      south 7, south 8         69         47  into mouth       332     494       8
  overflow  0      north 4, south 4        105        273  into mouth       249     270       4

Clean rebuild
-------------

``make signoff`` on a clean clone of commit e198f38 (141 minutes 41 seconds, 8 threads, the first
30 beside CI on another clean clone, which passed in 29 minutes 51 seconds) rebuilt run 5's routed
DEF, and 1.3's run 4, byte for byte, and ended with exit 0:

::

  SIGNOFF PASS cedar_emt: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS cedar_emt_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF PASS cedar_emt_1_2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF PASS cedar_emt_1_3: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF PASS cedar_emt_1_4: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  strap-tracks-1.4: PASS
  check-pair-skew-1.4: over the bound, as signoff/pending states
  PASS  no rail piece carries more than 50.0 uA
  handoff-check: PASS

The lock check is not applicable in a clone outside the project's workspace; ``signoff lock``
passes in the working tree. ``signoff run signoff/cedar_emt_1_4.toml --release`` on that clean
build (8 cores, 20 minutes) gave SIGNOFF PASS (29 passed), with 17 of 20 control mutants caught
by the design's own bench (survivors 94, 95 and 103; four proved to change no output, 92 set
aside).

The interface specification, which every release's sign-off reads, changed at commit b0a1cd3 (scan
chain lengths since 1.2, a slower or stopped clock, the outputs in scan shift). ``make signoff`` on
a clean clone of commit c858677 then ran 161 minutes 52 seconds (8 threads, the first 35 beside CI
on another clean clone, which passed in 35 minutes 15 seconds) and ended with exit 0, with the five
verdicts above, the same project and hand-off results, and every figure that sign-off records equal
to the committed one. Its 1.4 routed DEF is byte for byte CI's. It was not compared with run 5's,
which was not kept. ``--release`` on that build (14 minutes) gave SIGNOFF PASS (29 passed), 17 of
20 control mutants, with the same survivors.

What was not done
-----------------

No RTL change was made, so the 1.4 sources are the 1.1 sources that ``eco/`` patches.
``release_1_4.mk`` would look for a 1.4 patch in ``eco/1_4``, a folder that the input records of
1.1 to 1.3 hold, so a first patch must go elsewhere and the rule with it. The
pair-skew bound and a global route with no overflow stay missed and listed in ``signoff/pending``.
The macro branches are not moved on the global routes. The four-state run keeps its own 740.7 ps
clock, being zero-delay. The hand-off views of 1.4 were checked on run 5's block.

