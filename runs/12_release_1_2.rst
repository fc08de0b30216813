Release 1.2: the 1.1 function laid out anew
===========================================

Runs: ``make final-1.2`` with 8 threads on this tree, nine times from the clock-tree stage on (the
synthesis, floorplan and placement stayed the same from the first run), then ``signoff run
signoff/cedar_emt_1_2.toml --record`` on the ninth block, and the project's own checks on it. The
tree experiments listed under Tree attempts ran the clock-tree stage alone on the placed 1.0 or 1.2
block. Every figure below names the run that gave it.

Results of the ninth run
------------------------

The ninth run is the release. Its pair-skew report at the clock-tree stage, before any hold repair:

.. code-block:: text

   transfers 6066, skew median 4.9, 90th percentile 17.0, worst 39.1, over 8.0: 1414
   skew up to  transfers
          4    1859
          8    4652
         16    5382
         32    6049
   FAIL  1414 of 6066 zero-logic transfers have more than 8 ps of skew at FF, the worst 39.1 ps
   Pair skew: over the bound, as the pending list states

The same report on the 1.0 tree (``make check-pair-skew-bad``, on 1.0's post-tree database, where
its hold buffers already break up part of the transfers) gives 3,940 of 5,046 over 8 ps, and the
1.0 tree built again on the 1.0 placement without repair gave 4,738 of 5,891 with a median of
10.5 ps.

The stages printed:

.. code-block:: text

   Clock groups: 14302 groups, 4795 transfers joined, 121 transfer leaves and 59 others,
     159 gates with 2112 copies, 12055 registers in no transfer group
   Macro clocks: every lead within its window at SS and FF
   Scan chains by clock branch: 180 leaves, 195 leaf groups over 16 chains, 29 unloaded buffers removed
   Hold chains: 601 found, 411 cut to one delay cell with 437 cells removed, 190 kept
   Latency: pad none, mean arrival 318.4 ps at SS and 195.5 ps at FF, 9.6 ps from the latency of 1.1
   [INFO GRT-9010] 7 gcell edges exceed the adjusted capacity by 7 tracks; all have free tracks.

Hold cells by group (``make report-hold-groups``, the routed databases):

.. list-table::
   :header-rows: 1

   * - Group
     - 1.0
     - 1.1
     - 1.2
   * - inputs
     - 312
     - 312
     - 173
   * - transfers
     - 2,194
     - 2,194
     - 916
   * - capture
     - 0
     - 0
     - 34
   * - SI
     - 303
     - 308
     - 187
   * - macro inputs
     - 863
     - 863
     - 996
   * - outputs
     - 0
     - 0
     - 0
   * - chained
     - 1,693
     - 1,693
     - 396
   * - total
     - 5,365
     - 5,370
     - 2,702

The 128 ``req_data`` and one ``req_valid`` inputs take one delay cell each. The macro inputs are
the one group that grew: the window margin of 10 ps is measured on placement parasitics, and the
routed macro branches read some leads shorter, so the repair pads those inputs to its own 5 ps
margin. 190 chains stay, where no single delay cell covers the chain's delay at FF.

Sign-off figures are in the table at the end and in ``signoff.csv`` (rows ``cedar_emt_1_2``).

Tree attempts
-------------

The skew report counts the transfers with one buffer or inverter between the launch QN and the
capture D. The first four lines ran on the placed 1.0 block (5,891 such transfers), the rest on
the placed 1.2 block (6,066).

.. list-table::
   :header-rows: 1

   * - Tree
     - Median (ps)
     - Over 8 ps
     - Worst (ps)
   * - tree builder alone, as 1.0
     - 10.5
     - 4,738
     - 32.0
   * - gates copied by location, 16 registers a copy
     - 9.1
     - 3,423
     - 84.3
   * - the same, copies joined under leaf drivers by transfer count
     - 8.1
     - 3,000
     - 89.5
   * - transfer groups within 30 um under leaf drivers of 128 registers
     - 6.4
     - 2,220
     - 38.3
   * - run 1: the same on the 1.2 placement, tree builder below the leaf drivers
     - 6.8
     - 2,709
     - 45.2
   * - every register packed into leaves, gate copies of 16, nets below the leaves left alone
     - 5.8
     - 1,397
     - 44.9
   * - the same, leaves of 64 registers, copies of 8 sized by count
     - 4.3
     - 1,100
     - 36.0
   * - run 3: lone registers in leaves of their own, branch drivers over the leaves
     - 4.2
     - 1,075
     - 38.1
   * - run 4: no branch drivers
     - 4.1
     - 1,066
     - 46.8
   * - runs 5 to 9: groups within 20 um and leaves within 24 um
     - 4.8 to 4.9
     - 1,414 to 1,435
     - 37.4 to 54.8

Copies by location alone leave the two registers of a transfer under different leaves. Grouping
by transfer brought most near transfers under one leaf driver, where their skew is about 4 ps.
Letting the tree builder rebuild below the leaf drivers put buffers under the gate copies and
cloned the leaf drivers, which is why the nets below them are left to the design. Branch drivers
over the leaves gained 30 transfers and made the IR drop worse, so they went. Runs 5 on keep
groups within 20 um and leaves within 24 um, because the wider leaves of run 4 drove their far
registers at a slew of 68 ps at TT, over sign-off's 60 ps. That costs about 350 transfers over the
bound. The ones left over are mostly transfers between registers more than 20 um apart, such as
fan-out stage A to the pair mouths, whose clocks part above the leaf drivers.

Failed runs
-----------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold cells
     - Overflow
     - What failed
   * - 1
     - transfer groups, hold repaired at the tree and on the global routes, delay cells at the
       tree only
     - 3,738
     - 11
     - hold repair on the global routes strung 2,654 buffers on 335 ends
   * - 2
     - delay cells on the global routes, M6 and M7 keeping back 5% (not 10%)
     - 3,143
     - 8
     - the root clock net took a 950 um detour on the global route (430 um otherwise), which read
       the capture registers' clock 200 ps late and padded 1,329 capture inputs
   * - 3
     - nets below the leaves left to the design, hold repaired on the global routes only
     - 2,304
     - 23
     - the repairs sized leaf drivers and gate copies down: mean arrival 372.4 ps at SS, port
       skew 44.1 ps, clock slew 70.5 ps at TT, IR drop 3.73% at the leaf drivers, all in the
       spine's middle rows
   * - 4
     - clock cells kept from resizing, no branch drivers
     - 3,191
     - 15
     - mean arrival 351.7 ps at SS; slew 67.9 ps and IR drop 3.74% as before
   * - 5
     - groups within 20 um, leaves within 24 um, drivers stepped through four rows, pad aimed
       below 1.1's latency by the drift that run 4 measured
     - 2,347
     - 12
     - the drift was not stable: mean arrival 329.7 ps at SS
   * - 6
     - pad chosen on the global routes, macro branches allowed up to the clock pin
     - 3,348
     - 14
     - tree 16 ps late with no pad; IR drop 3.10% at the east edge, port skew 40.9 ps at
       ``u_request.capture_valid``
   * - 7
     - BUFx24 at the root, chains of delay cells cut to one cell
     - 2,290
     - 22
     - IR drop 3.08% at seven BUFx12f leaf drivers on the east edge; cell area 11,408 um2;
       mean arrival 238.7 ps at TT and 197.2 ps at FF
   * - 8
     - buffers for ungated registers, leaf drivers sized by their loads
     - 2,797
     - 18
     - IR and clocks passed; mean arrival 5.3 ps and 5.1 ps over 1.1's at SS and FF
   * - 9
     - macro leads kept 10 ps inside their windows, power recovery on the global routes
     - 2,702
     - 7
     - released; see the open items
   * - 10
     - hold end of each macro window kept 20 ps inside (10 ps and the lead drift that run 9
       measured), the nearest size and net where none reaches it
     - 3,601
     - 28
     - nine macro branches climbed to the ``clk`` port net itself, which the top's driver then
       carried: mean arrival 375.8 ps at SS, 904 capture cells, setup -1.7 ps at global route

Run 10 aimed at the macro inputs, the one group that grew over 1.0. In run 9 the routed leads
at FF (``make check-clocks``) came out 5 to 17 ps shorter than the placement estimates that the
window hook reads, so most inputs that the hook left 10 ps clear ended inside the repair's margin.
Run 10 asked for 20 ps at the hold end. The macro-input cells fell from 996 to 715, but the
leads could only grow by tapping higher nets. Nine branches ended on the ``clk`` port net, ahead
of the root buffer, and that net's load made the whole register tree 56 ps later at SS. With the
register tree later, the leads at SS grew past what the capture registers allow, and the capture
group rose from 34 to 904 cells. The hook was put back as in run 9, and run 11, with the settings
of run 9 at the same thread count, rebuilt the ninth block. A later try would give the macro
branches a root buffer of their own, so that they load neither the port net nor the register
root.

The global-route attempts ran the global-route stage alone on the tree of run 3 or run 6. Final
overflow, after the repairs' incremental routes:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Overflow
   * - as 1.0 (M6 and M7 keep back 10%)
     - 15 to 29
   * - M6 and M7 keep back 5%
     - 17, with the root clock net detoured
   * - the same, clock nets held to twice their bounding box
     - 17 to 23
   * - signal nets spanning 60, 90, 120 or 150 um along x on M6 and M7
     - 28, 32, 6 (0 on the first route), 15
   * - macro clock branch nets on M6 and M7
     - 28, and 13 with the 120 um nets
   * - no non-default rule on the clock nets
     - 15

The overflowed edges of the release run (``images/12_congestion.png``) are single tracks, three of
them at x = 198 to 200 um in the spine, just west of the root buffer and the macro branch buffers
around it, and one over the north row's halo at pair 4. Each has free tracks, and detailed routing
ended with 0 violations.

.. image:: images/12_congestion.png
   :width: 640

Open items of the release
-------------------------

* the pair-skew bound: 1,414 of 6,066 zero-logic transfers over 8 ps (``signoff/pending``)
* hold cells: 2,702 against at most 2,700; run 7 reached 2,290 with a tree that failed IR drop
* global route: 7 edges one track over, not 0
* the latency band, as sign-off's goals give it (below)

Not checked here: the RVT launch flops of the plan, which were not tried.

Sign-off and make signoff
-------------------------

``signoff run signoff/cedar_emt_1_2.toml --record`` on the ninth block:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
   FAIL  goals        8 of 11 items passed
           fail cell_area_um2: 11419 (at most 11248)
           fail clock_arrival_clk_func_SS_ns/max: 0.31994 (at most 0.3176)
           fail clock_arrival_clk_func_TT_ns/max: 0.24086 (at most 0.2355)
           fail clock_arrival_clk_func_FF_ns/max: 0.19769 (at most 0.1909)
   SIGNOFF FAIL cedar_emt_1_2 (not signed off): 28 passed; failed: goals

Setup +35.0 / +133.2 / +183.3 ps and hold +21.9 / +16.4 / +9.3 ps at SS / TT / FF, port skew
26.7 ps (functional) and 32.6 ps (scan shift) at SS, IR drop 2.92% VDD and 2.63% VSS, 59,905 cells,
SLVT 1.6%, power 292.9 mW. With the goals in ``signoff/pending``, ``make signoff`` on a clean clone
gave SIGNOFF PASS for 1.0 and 1.1 and SIGNOFF OPEN for 1.2 in 74 minutes, and stopped at the
project's equivalence of the routed 1.2 netlist, which ended undecided with 26,852 registers
without a partner. The same check proves the placed 1.2 netlist, and failed the same way from the
clock-tree stage on. The cause is the clock-gate copies. Each copy has an enable latch of its own,
and with nothing reset the copies of one gate may start unlike, which the reference's single gate
can't. The placed netlist with only the 2,060 copies added also ended undecided (868 s). The job
of the 1.2 layout now names the reset for one tick, during which every gate is open, and the
routed netlist of run 9, rebuilt as run 11, proves in 63 s (``make equivalence-layout-1.2``, tools
notes in ``tools/README.rst``). The same job fails (exit 1) on a copy with one request bit
swapped. Sign-off's own equivalence checks pass as before.

A second ``make signoff`` on a clean clone of commit edeb238 ran 96 minutes and ended with exit 0:
SIGNOFF PASS for 1.0 and 1.1, SIGNOFF OPEN for 1.2 (goals open as listed), with the hand-off
check of each passing. Its 1.2 block gave the same pair-skew report and sign-off figures as run 9,
and its equivalence step still ended undecided, as that commit listed. The reset job of commit
ca3a2cc then proved that clone's routed 1.2 netlist in 80 s.
