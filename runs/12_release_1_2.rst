Release 1.2: the 1.1 function laid out anew
===========================================

Runs: ``make final-1.2`` with 8 threads on this tree, sixteen times from the clock-tree stage on
(the synthesis, floorplan and placement stayed the same from the first run), then ``signoff run
signoff/cedar_emt_1_2.toml --record`` on the ninth, the thirteenth and the sixteenth block, and the
project's own checks on them. Runs 12 and 13 changed only the global-route and detailed-route stages
of run 11, which rebuilt the ninth block. Runs 14 to 16 changed the clock-tree, global-route and
detailed-route stages of run 13 for the latency, and each was signed off. The tree experiments
listed under Tree attempts ran the clock-tree stage alone on the placed 1.0 or 1.2 block, and the
latency probes under Latency attempts ran on the database of the clock-tree stage or on its global
routes. Every figure below names the run that gave it.

Results of the release run
--------------------------

The sixteenth run is the release. Its clock groups are those of run 9, and its pair-skew report
at the clock-tree stage, before any hold repair, is within one transfer of run 13's:

.. code-block:: text

   transfers 6066, skew median 4.9, 90th percentile 16.9, worst 39.0, over 8.0: 1413
   skew up to  transfers
          4    1860
          8    4653
         16    5386
         32    6050
   FAIL  1413 of 6066 zero-logic transfers have more than 8 ps of skew at FF, the worst 39.0 ps
   Pair skew: over the bound, as the pending list states

The same report on the 1.0 tree (``make check-pair-skew-bad``, on 1.0's post-tree database, where
its hold buffers already break up part of the transfers) gives 3,940 of 5,046 over 8 ps, and the
1.0 tree built again on the 1.0 placement without repair gave 4,738 of 5,891 with a median of
10.5 ps.

The stages printed:

.. code-block:: text

   Clock groups: 14302 groups, 4795 transfers joined, 121 transfer leaves and 59 others,
     159 gates with 2112 copies, 12055 registers in no transfer group
   Macro clocks: 9 branches moved from the root's net to their own buffer on the clock pin's net
   Macro clocks: north pair 0 split into a leaf buffer for each macro
   Macro clocks: north pair 8 split into a leaf buffer for each macro
   Macro clocks: south pair 8 split into a leaf buffer for each macro
   Macro clocks: every lead within its window at SS and FF
   Scan chains by clock branch: 180 leaves, 195 leaf groups over 16 chains, 29 unloaded buffers removed
   Clock trunk: 9 nets on M6 and M7
   Hold chains: 772 found, 553 cut to one delay cell with 569 cells removed, 219 kept
   Latency: pad none, mean arrival 310.9 ps at SS and 184.9 ps at FF, 3.1 ps from the aim
   [INFO GRT-9010] 4 gcell edges exceed the adjusted capacity by 4 tracks; all have free tracks.
   Hold recovery: 1598 hold cells with 10 ps to spare, 1341 taken out
   [INFO GRT-9010] 4 gcell edges exceed the adjusted capacity by 4 tracks; all have free tracks.

The macro root, the split leaves and the trunk's layers are new in runs 14 to 16 (Latency runs,
below). In run 13 the latency line read 318.4 ps at SS and 195.5 ps at FF.

Hold cells by group (``make report-hold-groups``, the routed databases):

.. list-table::
   :header-rows: 1

   * - Group
     - 1.0
     - 1.1
     - 1.2, run 9
     - 1.2, run 12
     - 1.2, run 13
     - 1.2, run 16 (release)
   * - inputs
     - 312
     - 312
     - 173
     - 152
     - 153
     - 142
   * - transfers
     - 2,194
     - 2,194
     - 916
     - 471
     - 444
     - 467
   * - capture
     - 0
     - 0
     - 34
     - 0
     - 0
     - 12
   * - SI
     - 303
     - 308
     - 187
     - 157
     - 185
     - 176
   * - macro inputs
     - 863
     - 863
     - 996
     - 790
     - 804
     - 678
   * - outputs
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - chained
     - 1,693
     - 1,693
     - 396
     - 127
     - 127
     - 126
   * - total
     - 5,365
     - 5,370
     - 2,702
     - 1,697
     - 1,713
     - 1,601

Release 1.2 has 1,601 hold cells against the bound of 2,700, 30% of 1.0's. Each ``req_data`` and
``req_valid`` input keeps one delay cell in front of its register. The macro inputs, 996 cells in
run 9 and 804 in run 13, fell to 678, below 1.0's 863, because the split leaves give the far pairs
longer leads. Longer leads leave the read data less hold at the capture registers, and 12 of them
now take a cell, where run 13 had none. The window margin of 10 ps is measured on placement parasitics, and the routed macro
branches read some leads shorter, so the repair still pads some macro inputs to its own margin.
Chains of more than one cell remain where no single delay cell covers the chain's delay at FF.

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
     - released as the ninth block, then replaced by run 13; cell area 11,419 um2 and the
       latency band missed
   * - 10
     - hold end of each macro window kept 20 ps inside (10 ps and the lead drift that run 9
       measured), the nearest size and net where none reaches it
     - 3,601
     - 28
     - nine macro branches climbed to the ``clk`` port net itself, which the top's driver then
       carried: mean arrival 375.8 ps at SS, 904 capture cells, setup -1.7 ps at global route
   * - 11
     - the settings of run 9 again at 8 threads
     - 2,702
     - 7
     - none: it rebuilt the ninth block, figure for figure
   * - 12
     - hold cells with 10 ps to spare at both corners taken out at the end of the global-route
       stage; the routed repair asked to recover area as well
     - 1,697
     - 3
     - cell area 11,358 um2: the routed repair's recovery round undid itself
   * - 13
     - the same, with cells sized down for area on the routed block before the routed repair
     - 1,713
     - 3
     - released, then replaced by run 16; the latency band missed
   * - 14
     - the root's macro branches on a BUFx12 of their own on the clock pin's net, leaves split
       before a pair climbs to that net, BUFx12 branch cells there, the trunk on M6 and M7, the
       pad aimed below 1.1's latency by run 13's drift
     - 1,669
     - 11
     - mean arrival 191.6 ps at FF, 0.7 ps over the band; a delay cell in front of two macro
       inputs at 320.3 ps of slew at SS (limit 320)
   * - 15
     - BUFx4 branch cells on the clock pin's net, the pad aimed by run 14's drift, slew and load
       repaired on the routed block
     - 1,677
     - 2
     - mean arrival 306.3 ps at SS, 1.3 ps under the band
   * - 16
     - a BUFx12 root
     - 1,601
     - 4
     - released; every sign-off goal met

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

Hold and area recovery (runs 12 and 13)
---------------------------------------

Run 11 left 2,702 hold cells, 2 over the bound, and 11,419 um2 of cells against below 11,248.
Both had one cause that the databases of run 11 showed: the repairs before routing work on
estimates that read worse than the routed block.

Hold. The hold repair on the global routes pads ends that meet its margin only narrowly, by an
allowance of its own for coupling and variation that sign-off's timing does not count, and a cell
that it adds late on a path can leave an earlier cell on the same path with little to do. On the
global routes of run 11, 1,386 of the 2,670 hold cells could each be taken out and leave every
end behind them 10 ps of hold at SS and at FF, 10 ps being the margin of the repair on the routed
block. Mixing corners in one session was ruled out: the same slacks came with only the
functional constraints loaded. A trial that took those cells out and then ran the hold repair
again got 699 of them back (292 at a margin of 15 ps), so the removal
(``flow/1_2/hold_recovery.tcl``) ends the stage, roomiest cell first, with the timing brought up to
date after each. In run 12 it took out 1,122 of 1,386, the routed repair put 149 back where the
routed wires left an end short of 10 ps, and the block ended with 1,697 hold cells and hold slack of
+19.6 / +15.6 / +7.8 ps at SS / TT / FF at sign-off. The global route, with fewer cells in the
spine, ended 3 edges over instead of 7.

Area. The setup repairs on placement and global-route estimates had sized cells for setup that
read 36 ps worse at SS on the global routes of run 11 than on the routed extraction, and the
power recovery on the global routes (``repair_timing -recover_power``) changed nothing there, with
setup at -8 ps in that view. In run 12 the routed repair was asked to recover area as well, and
its recovery round was undone, because it changed the wires of more nets than its rounds allow:
cell area stayed at 11,358 um2. Run 13 sizes cells off the critical paths down on the routed
block, to 10 ps of setup on the extracted wires (``flow/1_2/area_recovery.tcl``), routes the nets
that moved a second time, and then runs the routed repair as in 1.0. It resized 19,280 cells
(12,525 down, 5,743 up and 1,012 to another threshold voltage), the second detailed route ended
with 0 violations, and the routed repair kept its rounds at +13.2 ps of setup and +10.05 ps of hold
in the flow's view.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, except where named)
     - run 9 (and 11)
     - run 12
     - run 13, released
   * - hold cells (``make report-hold-groups``)
     - 2,702
     - 1,697
     - 1,713
   * - global route, edges over adjusted capacity
     - 7
     - 3
     - 3
   * - cell area (um2)
     - 11,419
     - 11,358
     - 10,957
   * - setup slack, SS / TT / FF (ps)
     - +35.0 / +133.2 / +183.3
     - +49.2 / +150.8 / +197.9
     - +30.4 / +159.4 / +201.5
   * - hold slack, SS / TT / FF (ps)
     - +21.9 / +16.4 / +9.3
     - +19.6 / +15.6 / +7.8
     - +17.3 / +15.3 / +7.3
   * - mean register clock arrival, SS / TT / FF (ps)
     - 319.9 / 240.9 / 197.7
     - 319.6 / 240.6 / 197.4
     - 321.3 / 242.2 / 199.1
   * - power at TT on the workload (mW)
     - 292.9
     - 292.9
     - 291.0

Sizing down costs setup slack at SS, as it should, and leaves every corner positive. The clock
arrival moved by 1.7 ps between runs 12 and 13 although no clock cell changed its size: the
second detailed route moved four small cells and the wires around the tree.

Latency attempts
----------------

The register tree comes out 8.7, 11.7 and 13.2 ps later than 1.1's at SS, TT and FF in run 13,
and the root pad can only add delay. These probes ran on the database of the clock-tree stage,
with placement estimates and the flow's constraints (its 1.20 derate on the macro clock cells),
moving cells and reading the mean arrival of every 20th register and the leads and windows of
the far macro pairs. None was taken into a run.

.. list-table::
   :header-rows: 1

   * - Probe
     - Mean register arrival, SS / FF (ps)
     - What it does to the macro leads
   * - the tree as built
     - 311.5 / 191.1
     - north 0, north 8 and south 8 tap the ``clk`` port net, FF leads 46.9 to 50.6 ps
   * - the three macro branches on the port net taken off
     - 291.0 / 176.0
     - not possible: these pairs reach their windows only from the port net
   * - the eight macro branches on the root's net taken off
     - 298.7 / 181.2
     - not possible, as above
   * - both taken off
     - 278.2 / 166.1
     - not possible, as above
   * - every macro branch on a BUFx24 of its own on the port net
     - 285.6 / 171.3
     - the far pairs' leads shrink by that buffer's delay
   * - the three port-net branches on one buffer of their own (BUFx4, 6f, 12f or 24)
     - 293.0 to 297.5 / 177.4 to 180.8
     - FF leads of the far pairs 20.3 to 38.1 ps, against window floors of 46.5 to 51.1 ps
   * - a BUFx12f at the root in place of the BUFx24
     - 310.2 / 186.9
     - not read
   * - the root at the clock pin
     - 364.2 / 240.2
     - not read
   * - a buffer near the clock pin
     - no gain
     - not read

The port net carries the top's driver model (a BUFx4 in the constraints) over 104 um from the
south edge to the root in the spine's middle, and the three far macro pairs tap it because they
need their macro clocks that early at FF: their inputs' hold sets their window's floor, which
the flow's derate raises. Every way of taking their load off the port net delays those macros by
a buffer and takes their leads out of the window, and a lighter root gains 1 to 4 ps. The latency
stays open with this cause.

A second set of probes read the global routes, whose estimate comes nearest the routed block.
They ran on run 13 rebuilt from commit 883bc9e, whose clock-tree and global-route stages printed
run 13's lines again. Each probe changed the clock-tree database, routed it globally as the stage
does (its layer rules and 100 rounds, without the repairs) and read the mean arrival of every
20th register and the leads of the three far pairs against their windows, as the macro clock
hook reads them (without the flow's 1.20 derate on the macro branches). In run 13 the routed
block came out 2.9 ps and 3.6 ps later than this estimate at SS and FF, so 1.1's band needs the
estimate between 304.7 and 314.7 ps at SS and between 177.3 and 187.3 ps at FF.

.. list-table::
   :header-rows: 1

   * - Probe on the global routes
     - Mean register arrival, SS / FF (ps)
     - Tightest far pair at FF: lead, floor (ps)
   * - the tree of run 13
     - 318.4 / 195.5
     - north 8: 52.9, 42.1
   * - trunk nets (the tree builder's first three levels) on M6 and M7
     - 316.2 / 193.9
     - north 8: 44.6, 42.3
   * - the far pairs' branch and repeater nets on M6 and M7
     - 318.4 / 195.6
     - north 0: 50.9, 44.5 (2 to 5 ps shorter leads)
   * - the eight macro branches of the root net on a BUFx24 of their own on the port net
     - 313.6 / 191.8
     - north 8: 37.9, 42.0 (outside)
   * - the same with a BUFx12, which has half the input capacitance
     - 310.0 / 188.8
     - north 8: 37.5, 41.6 (outside)
   * - the BUFx12 and the trunk nets on M6 and M7
     - 309.3 / 188.4
     - north 8: 37.6, 41.4 (outside)
   * - the same with the root and the port net's loads 14 um south, at the spine's edge
     - 311.0 / 190.0
     - north 8: 44.8, 41.4
   * - the same with a BUFx12 root
     - 314.9 / 188.1
     - north 8: 41.4, 40.9

Three more ran on placement estimates (311.5 / 191.1 ps for the tree of run 13). The tree
builder's upper buffers at BUFx16f or BUFx24, with the root net's macro branches on a buffer of
their own, gave 304.0 / 187.7 and 311.6 / 194.3 ps against 304.2 / 185.7 ps without, because
their larger inputs load the nets above them. North pair 0's branch cells at BUFx24 in place of
BUFx8 made the registers 3.2 / 2.6 ps later, from the larger input on the port net. A clock-tree
stage run with the tree builder's sink clusters 40 um wide in place of 20 um gave 318.4 / 198.6 ps,
because five macro branches then climbed to the port net, and 1,283 transfers over the pair-skew
bound in place of 1,414.

The best probe leaves the estimate at FF 1.1 ps above what the band allows and puts north pair 8
outside its window. Every gain at the root or on the port net shortens the far pairs' leads by as
much, and those pairs already hang on the earliest net the block has, so no change above the leaf
drivers was found that brings the tree to 1.1's latency at FF with every lead in its window. None
of these was taken into a run.

Latency runs
------------

The probes above showed where the time goes: the clock pin's net, which the top's BUFx4 drives
over 104 um, and the trunk on M4. Each gain at the root shortens the far pairs' leads by as much,
so the leads have to be found elsewhere. A leaf buffer that drives both macros of a pair carries
50 fF, and split into one leaf for each macro it gave the far pairs about 8 ps more lead at FF on
the global routes, with nothing added to the pin's net. With that room, runs 14 to 16 took load off
the pin's net and the root and put the trunk on M6 and M7.

.. list-table::
   :header-rows: 1

   * - Run
     - Global routes, SS / FF (ps)
     - Sign-off, SS / TT / FF (ps)
     - Drift, SS / FF (ps)
   * - 13
     - 318.4 / 195.5
     - 321.3 / 242.2 / 199.1
     - 2.9 / 3.6
   * - 14
     - 307.5 / 187.5
     - 312.2 / 234.3 / 191.6
     - 4.7 / 4.1
   * - 15
     - 304.0 / 184.3
     - 306.3 / 229.3 / 186.7
     - 2.3 / 2.4
   * - 16
     - 310.9 / 184.9
     - 312.8 / 231.7 / 187.1
     - 1.9 / 2.2
   * - 1.1's band
     -
     - 307.6 to 317.6 / 225.5 to 235.5 / 180.9 to 190.9
     -

Run 14 missed at FF by 0.7 ps, and its sign-off failed electrical on one slew: a delay cell that
the hold repair put in front of two macro inputs of north pair 7 drove them at 320.3 ps at SS.
Nothing after the hold repair on the global routes looked at slew, so the routed block's area
recovery now repairs slew and load with a 5% margin. Run 15 made the three branch cells on the
pin's net BUFx4 (2 ps earlier at both corners on the global routes of run 14) and came out
1.3 ps early at SS. A pad can't mend that: the smallest chain on run 15's global routes added
5.3 ps at FF, which the band did not have. The tree's ratio of FF to SS was the trouble, 0.610
against 1.1's 0.595, because more of its delay is wire. A BUFx12 in place of the BUFx24 root has
half the input on the pin's net and a weaker drive, and it moved the estimate by +5.6 ps at SS and
-0.3 ps at FF in the probes. Run 16 added it and landed inside the band at every corner, 0.2, 1.2
and 1.2 ps above 1.1's arrival. Its leads at FF, in ``macro_windows.txt`` of the clock-tree stage,
are 42.6 to 74.4 ps on placement parasitics, each at least 10 ps inside its window.

Run 16 also changed the global route. The first route ends 40 edges over where run 13's ended 27,
and after the repairs 4 edges stay one track over (3 in run 13, 2 in run 15), with no clock net
among their nets: at x = 199.5 um beside the root and again 15 um further north, at x = 221.2 um
6 um east of the macro root, and at x = 279.9 um, each with free tracks. IR drop at sign-off rose from 2.92% to 2.95%
on VDD, with the new clock cells beside the root.

The global-route attempts ran the global-route stage alone on the tree of run 3 or run 6, and the
last one on the global routes of run 13 as rebuilt above. Final overflow, after the repairs'
incremental routes:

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
   * - the 63 nets across the three overflowed edges of run 13 routed again by one more
       incremental route, every other net held
     - 3, on the same edges

The overflowed edges of the release run, run 13 (``images/12_congestion.png``, drawn by ``make
picture-1.2`` from the report of the stage's last incremental route), are three single tracks,
each one over a capacity of 19 to 24 on a horizontal edge in the spine: at x = 199.5 um beside the
root buffer, among the nets ``clknet_0_clk`` and a trunk net, at x = 140.2 um against the north
row's halo, with ``macro_clock_north_0_branch_net``, and at x = 307.8 um among data nets of the
south bank pair 6 and the way 1 return. Each has free tracks on its layers, and detailed routing
ended with 0 violations. In run 9 there were seven, three of them at x = 198 to 200 um beside the
root buffer.

.. image:: images/12_congestion.png
   :width: 640

Open items of the release
-------------------------

* the pair-skew bound: 1,413 of 6,066 zero-logic transfers over 8 ps (``signoff/pending``)
* global route: 4 edges one track over in run 16, not 0 (``signoff/pending``)

The hold-cell bound (1,601 against at most 2,700) and the cell area (10,984 um2 against below
11,248) are met from run 13 on, and the latency band from run 16 on.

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

Run 13 and the third clean make signoff
---------------------------------------

``signoff run signoff/cedar_emt_1_2.toml --record`` on the thirteenth block gave SIGNOFF FAIL on
its goals alone: the cell-area goal now passed, and sign-off fails a pending row under which
nothing fails. The rows of ``signoff/pending`` were brought up to date (commit b82f49c), with the
hold-cell row gone as well. ``make signoff`` on a clean clone of b82f49c then ran 137 minutes
(8,202 s) with 8 threads, the first 63 minutes beside CI, and ended with exit 0. 1.0 gave SIGNOFF
PASS (28 passed) and 1.1 SIGNOFF PASS (29 passed). The 1.2 block equals run 13 figure for
figure, and its sign-off printed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 429 s
   PASS  ir           2 of 2 items passed, 877 s
   PASS  clocks       10 of 10 items passed, 906 s
   PASS  drc          3 of 3 items passed, 1426 s
   OPEN  goals        8 of 11 items passed, 0 s
           fail clock_arrival_clk_func_SS_ns/max: 0.32127 (at most 0.3176) [open: ...]
           fail clock_arrival_clk_func_TT_ns/max: 0.24224 (at most 0.2355) [open: ...]
           fail clock_arrival_clk_func_FF_ns/max: 0.19905 (at most 0.1909) [open: ...]
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF OPEN cedar_emt_1_2 (not signed off): 28 passed; open: goals; not applicable: lock,
     antenna, rebuilt, levels, faults

Setup +30.4 / +159.4 / +201.5 ps and hold +17.3 / +15.3 / +7.3 ps at SS / TT / FF, shift setup
+3,756 ps at SS, port skew 29.4 ps (functional) and 34.7 ps (scan shift) at SS, clock skew 64.2 ps,
clock slew at most 45.7 ps at TT, IR drop 2.92% VDD and 2.63% VSS, cell area 10,957 um2, 58,916
cells, SLVT 1.6%, power 291.0 mW. The project's checks that followed passed: the four-state run,
the floorplan check with a spread of one, SLVT, bank groups, the clock report at SS and FF, scan
shift through all 16 chains, the equivalence of the routed netlist after one reset tick, and the
hand-off check against 1.0's abstract and pin order. The pair-skew check failed as listed. By
group, power is 16.2 mW in the clock tree, 20.2 in flops, 10.0 in logic, 0.2 in hold cells and
244.4 in the macros. The control mutants stood at 13 of 20 by the design's own bench in this
1.2 run, one below the release bar, with mutant 110 left undecided by sign-off's analysis
(``tb/README.rst``).

``signoff run signoff/cedar_emt_1_2.toml --release`` on the same build gave SIGNOFF FAIL (28 passed;
failed: goals): a release leaves no pending row open, so the three clock-arrival goals fail. Its
mutants check passed, with 16 of 20 control mutants caught by the design's own bench.

CI on a clean clone of b82f49c passed in 3,803 s (63 minutes 23 seconds), beside the make signoff
run, against 32 minutes for commit ca3a2cc. Its function checks took 14 minutes, the 1.2 flow to
GDS 28 minutes (the detailed-route stage, now with the area recovery and its second route, 16.5
minutes), and the checks and partial sign-off runs on the layout 21 minutes. CI on a clean clone
of d23f9f5, which adds only these records, ``make picture-1.2`` and its pictures, passed in 3,518 s
(58 minutes 38 seconds) with nothing else running.


Run 16 and the fourth clean make signoff
----------------------------------------

Runs 14 to 16 each had a whole sign-off run (Latency runs, above). Run 14 failed electrical on one
slew, and run 15 came out 1.3 ps under the band at SS. ``signoff run signoff/cedar_emt_1_2.toml
--record`` on the sixteenth block gave SIGNOFF PASS (28 passed), once the clock-arrival row had left
``signoff/pending``, and wrote the ``cedar_emt_1_2`` rows of ``signoff.csv``. ``make signoff`` on a
clean clone of commit 1c998d0 then ran 96 minutes (5,741 s) with 8 threads, the first 43 minutes
beside CI, and ended with exit 0. 1.0 gave SIGNOFF PASS (28 passed), 1.1 SIGNOFF PASS (29 passed)
and 1.2 SIGNOFF PASS (29 passed). Its 1.2 routed DEF is byte for byte that of run 16, and its
sign-off printed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 257 s
   PASS  clocks       10 of 10 items passed, 537 s
   PASS  ir           2 of 2 items passed, 552 s
   PASS  drc          3 of 3 items passed, 800 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS cedar_emt_1_2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Setup +26.3 / +166.1 / +214.3 ps and hold +10.4 / +15.3 / +8.6 ps at SS / TT / FF, shift setup
+3,630 ps at SS, mean register clock arrival 312.8 / 231.7 / 187.1 ps, port skew 25.7 ps
(functional) and 34.2 ps (scan shift) at SS, clock skew 60.1 ps, clock slew at most 53.1 ps at TT,
IR drop 2.95% VDD and 2.62% VSS, cell area 10,984 um2, 59,466 cells, SLVT 1.9%, power 290.9 mW.
The project's checks that followed passed: the four-state run, the floorplan check with a spread
of one, SLVT, bank groups, the clock report at SS and FF, scan shift through all 16 chains, the
equivalence of the routed netlist after one reset tick, and the hand-off check against 1.0's
abstract and pin order. The pair-skew check failed as listed. By group, power is 16.1 mW in the
clock tree, 20.2 in flops, 10.1 in logic, 0.2 in hold cells and 244.4 in the macros. The control
mutants stood at 14 of 20 by the design's own bench in each of the three releases (``tb/README.rst``).

The clock report of that run gives routed macro leads of 57.1 to 134.0 ps at SS and 30.5 to
85.2 ps at FF, with macro input hold slack of at least 83.0 and 16.6 ps, and the spread of the
late clock arrival over the request and the result registers as 27.5 and 13.4 ps at SS and 17.5
and 10.5 ps at FF. The worst bank group is way 1 group 3 (south 7 and 8), with 57 ps of setup
into its mouth registers.

``signoff run signoff/cedar_emt_1_2.toml --release`` on the same build gave SIGNOFF PASS (29
passed), with 17 of 20 control mutants caught by the design's own bench (survivors 94, 95 and 103,
four proved to change no output, 92 set aside). The rows left in ``signoff/pending`` are the
project's own targets, which sign-off does not judge.

CI on a clean clone of 1c998d0 passed in 2,575 s (42 minutes 55 seconds), beside the make signoff
run.
