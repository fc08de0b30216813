Cedar-EMT design review
=======================

The plan was reviewed before design work by readers who had only the requirements and the plan,
and who worked concrete cases through it. Each finding below held for the plan as first written, and
the plan was changed as the fix column says. A second reading of the plan added S1. The last column
names the test or run that must show the fix, and its outcome on the design as it stands.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run, and outcome
   * - R1
     - The read-data capture registers are clock-gated and keep their last word. A lookup that reads
       way 0 group 0, followed by one that reads group 1, gets an OR of both buckets at the compare,
       so it reports an uncorrectable slot or a wrong hit. Groups never read give X after reset.
     - high
     - One ungated, reset-cleared select flag per group. Every OR of the return crossbar takes the
       word ANDed with the flag.
     - Bench run ``test=groups``: back-to-back lookups to different groups of one half in both
       ways and the overflow table. Passes in sign-off's bench check. With the flag ANDs taken out of a copy of the return unit, the groups, ecc, vectors and random runs fail.
   * - R2
     - The clear sweep passed fan-out and mouth registers whose control bits reset cleared, and a
       row counter under synchronous reset could not count. A 300-cycle reset wrote no row.
     - high
     - One clear write a cycle through the normal write path, from a row counter held at zero
       outside reset. Reset clears only the valid bits and the write stage. 13 + 256 = 269 cycles
       fit in 300.
     - Bench run ``test=reset``: random start state, reset of exactly 300 cycles, READ of rows 0,
       255 and a random row of every table, LOOKUP in the first cycle after reset. Passes in sign-off's bench check.
   * - R3
     - A synchronous reset does not reach registers behind a closed clock gate. Seeds and a staged
       head survive reset, and a valid flop behind its own gate can give a spurious ``res_valid``.
     - high
     - Every clock gate opens while reset is held or ``scan_en`` is high. No valid flop sits behind
       its own stage's gate.
     - Bench run ``test=reset``: SEED and WRITE_HEAD, reset in mid-traffic, then LOOKUP and
       WRITE_KEY in the first cycles after it. Four-state simulation with no unknown control output
       after reset. Both pass. A four-state run that starts in reset leaves the macros unknown, because the sweep's row counter has no known value there; two-state and random starts clear every row.
   * - R4
     - Malformed beats were let through: HEAD, HEAD, KEY, KEY dropped the first head silently, an
       overflow bucket of 300 at ``SLOTS`` = 4 was truncated to 44 and written, and a slot of 3 at
       ``SLOTS`` = 2 and a hash select of 3 likewise.
     - medium
     - Error result and no change for a bucket beyond the table, a slot at or above ``SLOTS`` and a
       hash select above 2. A second WRITE_HEAD replaces the staged one and flags the discard.
     - Bench run ``test=malformed``: each malformed beat, with the tables and seeds read back.
       Passes in sign-off's bench check.
   * - R5
     - A double error that includes a slot's hint bit hides the hint, so a key held in the overflow
       table misses with no reissue.
     - medium
     - A slot with an uncorrectable error counts as hinted.
     - Bench run ``test=ecc``: entry in overflow, hint in one way-0 slot, double error there that
       includes the hint bit. The lookup must hit in overflow and report the uncorrectable slot.
       Passes. With the uncorrectable term taken out of a copy of the slot compare, the ecc and vectors runs fail.
   * - R6
     - The kit's fakeram_256x128 model ORs a write into the old word and starts at X, so overwrites,
       deletes and cuckoo moves fail, and the sweep leaves rows at X.
     - high
     - The project's own model of fakeram_256x128 writes whole words and is used by every
       simulation, RTL and netlist, and is named as the macro's model for sign-off.
     - Bench run ``test=config``: overwrite with another key, delete, hint set then cleared.
       Gate-level runs on the same model. The bench run passes, and sign-off's gate-level runs of all nine bench runs on the synthesized and the final netlist pass (``runs/08_outline_at_62.rst``).
   * - R7
     - Utilization of 62% was taken over the spine while the pin channels were keep-outs outside
       the halos, so the area that macros and halos leave was larger and the design sat at 34%.
     - high
     - The pin channel is part of the macro halo (6 um on the pin edge, 1 um elsewhere), and the 62%
       is taken over the spine.
     - Floorplan check in CI computes utilization from the placed design with these halos and fails
       outside 62% plus or minus 0.5 points. Passes at 61.9% with the outline of
       ``runs/08_outline_at_62.rst``, and fails at the earlier outline's 60.6%.
   * - R8
     - The per-stage budget of 620 ps left out OCV and the scan flop's clock to QN of 73 to 94 ps at
       SS.
     - medium
     - Budget restated as about 560 ps after flop, setup, uncertainty and OCV. The SEC-DED correct
       and compare stage is timed against it first.
     - Placed timing at SS with scan flops, clock gates, OCV and uncertainty, worst path of each
       unit, in runs/. Placed worst stage +40 ps in the probe (``runs/02_first_placement.rst``). Routed setup +31.9 ps at SS by sign-off (``runs/08_outline_at_62.rst``).
   * - R9
     - With both rows in R0 and MY, the north macros' clock and control pins sit 84 um up a keep-out
       channel. The unbuffered clock branch breaks the macro's slew table, and about 1,260 inputs
       fail hold at FF.
     - medium
     - North row in R180 and MX, so that clock and control pins face the spine. The read data then
       lies up to 86 um away, inside the read stage.
     - Floorplan check holds the orientations. Clock report of macro clock pin arrival and slew at
       SS and FF. The floorplan check passes on the orientations. ``make check-clocks`` reports each macro clock pin's arrival and slew at SS and FF, each in a session of its own, and fails on a macro clocked after its mouth registers or over its slew limit. On the routed block the slew is at most 53.2 ps at SS and 31.8 ps at FF, against 227 ps (``runs/08_outline_at_62.rst``).
   * - R10
     - Macro inputs need 55 ps of hold with the derate plus 8 ps of uncertainty, while a mouth
       register gives about 30 ps at FF, so some 2,700 nets need hold padding.
     - medium
     - Macro clock pins on their own leaf buffers, clocked about 40 ps ahead of the mouth
       registers, set by the clock-tree hook and measured at every corner.
     - Hold slack at the macro input pins at FF and SS after the tree, and the count of hold
       buffers, in runs/. The macro clocks lead their mouth registers by 44.1 to 87.6 ps at FF and 78.1 to 143.9 ps at SS, the worst hold slack at a macro input is +17.6 ps at FF and +87.0 ps at SS, and sign-off hold is +25.0 ps at SS and +5.7 ps at FF, with 5,365 hold cells in all (``runs/08_outline_at_62.rst``).
   * - S1
     - A valid WRITE_HEAD is staged and its WRITE_KEY never comes. A later WRITE_HEAD naming an
       overflow bucket of 300 is rejected and changes nothing, so the old head stays staged, and the
       next WRITE_KEY writes its key over the live entry at the old head's slot with a normal
       acknowledgement.
     - high
     - Every WRITE_HEAD, malformed ones included, drops a staged head and flags the discard, so the
       WRITE_KEY after a rejected head gets the nothing-staged error.
     - Directed case and bench run ``test=malformed``: valid head, malformed head, WRITE_KEY, then
       a lookup of the old entry. Case ``rejected_head_keeps_entry`` passes; with the stage kept on a malformed head, the vectors and malformed runs fail.

Release 1.1
-----------

The plan of release 1.1 (ECC event counts as an ECO on the routed 1.0 block) was reviewed before
work by one reader who had the requirements, the plan, and the 1.0 specification, RTL and routed
block. The counting held in ordinary traffic, back-to-back and repeated STATUS beats, malformed
READs, resets in mid-traffic, a STATUS right after reset and saturation. The findings below changed
the plan as the fix column says.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run, and outcome
   * - E1
     - A synthesis of a patched ``emt_result`` maps the 33 cones of the changed result bits anew.
       Its cells can go in only by removing the 1.0 NOR2 gates, which breaks the frozen placement,
       or by leaving them unused. No installed tool gives a netlist difference, and a netlist whose
       top is ``emt_result`` can't serve sign-off's equivalence and gate-level checks.
     - high
     - ``emt_result`` stays. A new unit ``emt_status`` between ``emt_reorder`` and ``emt_result`` is
       synthesized alone and spliced onto the 33 nets from the transport QN pins to the 1.0
       NOR2 gates. A synthesis of the whole patched copy is ``files.synth`` of the ECO's
       sign-off.
     - ECO sign-off: frozen (placement, no start cell removed), equiv and rtl against the patched
       RTL, gatesim on both netlists. The ECO sign-off passes: frozen shows no change of ports, placement, pins, pin
       order, outline or clock tree, no 1.0 cell moved or removed, and equiv, rtl and gatesim pass
       (``runs/10_eco_status.rst``).
   * - E2
     - Counter flops on the nearest clock leaf: most free sites at the east end lie nearest to
       leaves behind a transport-stage gate. A READ with a corrected error that leaves with no
       traffic behind it then gives the counter no edge, and a later STATUS reads 0.
     - high
     - Counter flops on the result registers' leaves, which no gate drives, at most three to a
       leaf.
     - Bench run ``test=status``: isolated READ and LOOKUP with a corrected and an uncorrectable
       error, 30 or more idle cycles, then STATUS. The run passes in sign-off's bench check and on both netlists in its
       gate-level check. Every mutant drawn in ``emt_status`` is caught.
   * - E3
     - Spreading 32 new flops over all 16 chains to keep them within one flop adds about 4 mm of
       scan wire in long nets across the spine, one of them over the scan flop's capacitance limit.
     - medium
     - The flops join chains 13 to 15, which reach the east end, in groups of 10, 10 and 12, each
       even so that the chain keeps its inversion parity. The chains then differ by up to 12
       flops, which the specification and the floorplan check state.
     - Scan shift through all 16 chains of the ECO netlist, floorplan check with a spread of 12,
       electrical check in the ECO sign-off. Scan shift passes through all 16 chains of the
       ECO netlist (1,191 to 1,203 flops), the floorplan check passes with a spread of 12, and so
       does the electrical check. The three split hops add 133 um of scan wire.
   * - E4
     - With the 1.1 interface only as a patch, the checkout's specification would still say that
       opcode 6 gives error 1 while the handed-off block returns counts.
     - low
     - The documents in the tree describe 1.1 and say what 1.0 does. Only the RTL, model and bench
       changes are patches.
     - Cedar-EMT interface (ECC event counts) against the bench's STATUS cases. The interface specification gives STATUS and 1.0's error 1, and
       the cases of ``tests/cases/status`` agree with it through the patched model.
   * - F1
     - In a clean rebuild of 1.0 the mutant draw held 20 control mutants, and the design's own bench
       caught 14, exactly the release bar. Four mutants of the clock gates' reset term (92, 94, 95,
       99) were caught only by the clock-gate check, which is bound inside the design and does not
       count at a release. The draw moves with the proofs that finish in time, so one more survivor
       would fail a release.
     - medium
     - No test at the ports can catch them: each gate loads registers that are read only under a
       flag that reset clears and that loads at the same edge (``tb/README.rst``, Reset term of the
       clock gates). The design and the draw stay as they are, and each run's figure is stated
       with its survivors and its margin to the bar.
     - Mutant runs: the 1.0 release draw caught 17 of 20 (margin 3), the later 1.0 draw 14 of 20
       (margin 0), the 1.1 draw of ``make signoff`` 14 of 20 by the design's own bench (margin 0)
       and 18 of 20 with the clock-gate check, and the 1.1 release run 17 of 20 (margin 3,
       ``runs/11_release_1_1.rst``).

Release 1.2
-----------

The plan of release 1.2 (the 1.1 function laid out anew on the 1.0 outline, pins, macro placement
and grid, with a clock tree, scan order and hold repair of its own) was reviewed before work
against the 1.0 and 1.1 records and the routed 1.0 block. The findings H1 to H8 held for the plan as
first written, and the plan was changed as the fix column says. G1 is a finding on the records of
release 1.1. Outcomes on the 1.2 block are given in its run record, ``runs/12_release_1_2.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run, and outcome
   * - H1
     - The plan padded the request inputs by clocking the request registers 20 ps ahead of the
       tree. ``rst_n`` into the request valid register then misses setup at SS by 9 ps, and each
       zero-logic transfer out of the request registers loses the same 20 ps of hold.
     - high
     - The request registers stay on the common tree, and their inputs take delay cells in the
       hold repair like any other end.
     - Hold-cell report by group (``make report-hold-groups``), inputs group, and sign-off setup at
       SS and hold at FF. 1.0 has 312 cells in the inputs group. The 1.2 figures are in
       ``runs/12_release_1_2.rst``.
   * - H2
     - The plan left the latency of the new tree free. 14 of the 18 macro branches tap the root
       net and keep their arrival, so each pair's lead moves with the register tree. The top,
       which balances its tree to the block's mean register arrival, is off by the same amount.
     - high
     - The mean register arrival stays within 5 ps of 1.1's at SS, TT and FF, padded at the root
       on the global routes. Each pair's lead must lie inside a window measured at SS and FF from the hold
       slacks at its macro inputs and capture registers, and the clock-tree hook stops outside it.
     - Sign-off goals on the mean clock arrival at each corner (312.6, 230.5 and 185.9 ps, plus or
       minus 5), and ``macro_windows.txt`` of the clock-tree stage. The tree as first built missed
       the band by 8.7 to 13.2 ps (run 13). With the macro branches off the root's net, split macro
       leaves, a BUFx12 root and the trunk on M6 and M7, run 16 gave 312.8, 231.7 and 187.1 ps with
       every lead inside its window (``runs/12_release_1_2.rst``, Latency runs).
   * - H3
     - The plan's hold repair counted on the delay cells, but the don't-use list of the 1.0
       settings, which 1.2 builds on, bars them by its ``*xp*`` entry. Hold repair would chain
       buffers again, and changing the list in place would change the 1.0 build.
     - high
     - The 1.2 settings free HB1xp67 to HB4xp67 for the repair on the global routes, the only
       hold repair of 1.2, and a scripted step then cuts each chain of delay cells to one cell
       that covers its delay. The 1.0 settings are unchanged.
     - Hold-cell report by group, chained count, and ``make check-release-inputs`` on the 1.0
       and 1.1 build inputs. Chained cells fell from 1,693 in 1.0 to 396 in run 9, where 190
       chains need more than one cell gives, and to 127 in run 13 and 126 in run 16, after the cells
       with 10 ps to spare at both corners were taken out on the global routes; hold cells in all
       fell from 5,365 to 1,601 (run 16). The check passes on this tree (``runs/12_release_1_2.rst``).
   * - H4
     - A trunk with short ribs and gated branches on ICGx1, as in 1.0, leaves skew on each
       stage-to-stage transfer. With OCV below the point where its clocks part, that skew is
       above the 14 ps of room that a zero-logic transfer has at FF, so hold repair pads it again.
     - high
     - Clock groups with gate copies under leaf drivers, so that a near transfer has the tree in
       common down to its leaf driver, and a scripted bound of 8 ps on each zero-logic transfer
       before hold repair.
     - Pair-skew report (``scripts/pair_skew.tcl``) at the clock-tree stage, seen to fail on the
       1.0 tree (``make check-pair-skew-bad``). On the 1.2 tree the median is 4.9 ps against 1.0's
       10.5, but 1,413 of 6,066 transfers are still over the bound (run 16), mostly between registers that
       were not grouped, and the sign-off pending list carries the miss
       (``runs/12_release_1_2.rst``).
   * - H5
     - The plan listed a scan reorder by clock leaf as new work, but 1.0 already walks each chain
       leaf by leaf after the tree. What 1.2 changes for scan is the order and lengths of the
       chains that the top loads.
     - medium
     - The chains are drawn again after the tree by clock branch (``flow/1_2/scan_branches.tcl``),
       taking whole leaves, balanced within one flop, and the new order is handed off as a stated
       change.
     - Scan shift through all 16 chains of the 1.2 netlist, and the floorplan check with a spread
       of one. Outcome in ``runs/12_release_1_2.rst``.
   * - H6
     - The plan gave no power figure for 1.2, although the tree gains leaf drivers and gate copies
       while hold cells go.
     - medium
     - Power by group (clock tree, flops, logic, hold cells, macros) at TT on the workload
       activity of a sign-off run, before and after, with the change explained in the run record.
     - ``make report-power-groups`` (``scripts/power_groups.tcl``) on the routed 1.1 and 1.2
       blocks. Outcome in ``runs/12_release_1_2.rst``.
   * - H7
     - A new tree can move the latency within the band of H2, and a new stitch gives new chains.
       The top balances its tree to the latency and loads the chains in their stated order, and
       the plan handed neither on.
     - medium
     - Latency within the band of H2. The integration notes state the latency at each corner and
       the new chain order and lengths.
     - Hand-off check and clock report (``make check-clocks``) on the 1.2 block. Outcome in
       ``runs/12_release_1_2.rst``.
   * - H8
     - The plan had CI build 1.2 and rebuild 1.0 and 1.1 to show them unchanged. CI already took
       32 minutes on a clean clone for 1.1.
     - medium
     - CI runs the 1.2 flow through detailed routing and a check of a few seconds that the 1.0 and
       1.1 build inputs are unchanged since release 1.1 (``scripts/release_inputs.py``). 1.0 and
       1.1 are rebuilt only in ``make signoff``.
     - ``make check-release-inputs``, seen to fail on a changed input by
       ``make check-release-inputs-bad``. It passes on this tree. The CI time with 1.2 is in
       ``runs/12_release_1_2.rst``.
   * - G1
     - The 1.1 run record (``runs/10_eco_status.rst``) gives the port skew at SS as 37.7 ps, above
       sign-off's functional bound of 37.035 ps, although 1.1 passed. The 37.7 ps is sign-off's
       headline port skew, the largest over both modes, here scan shift, in which every flop is a
       port register through ``scan_en`` and the bound is 500 ps.
     - low
     - Records state the functional and the shift figures apart. Sign-off's functional figures at
       SS are 34.52 ps for 1.0 and 34.446 ps for 1.1, against 37.035 ps (5% of the period).
     - Sign-off's clock items ``port_skew/func/SS/clk`` and ``port_skew/shift/SS/clk``. For 1.1
       they give 34.446 ps (at most 37.035) and 37.67 ps (at most 500), and for 1.2 (run 16)
       25.731 ps and 34.245 ps (29.392 and 34.728 ps in run 13). Sign-off's headline
       ``port_skew`` figure is 37.7, 37.7 and 34.2 ps for 1.0, 1.1 and 1.2. The project's own clock
       report (``make check-clocks``) gives another figure: the spread of the late clock arrival
       over the 129 request registers, and over the 129 result registers, at SS and FF (27.5 and
       13.4 ps at SS in 1.2), not the distance from the mean that sign-off bounds.

Release 1.3
-----------

The plan of release 1.3 (the block's share of the supply drop, on the 1.2 design) was reviewed
before work against the 1.2 grid script, integration notes and run record. The split of 3% into
16.8 and 4.2 mV held, as did the reading of the grid and the macro power of the workload. The
findings S1 to S4 changed the plan as the fix column says. Outcomes are in the run record of 1.3,
``runs/13_release_1_3.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run, and outcome
   * - S1
     - The top's 4.2 mV "at the stripes": sign-off holds each M9 stripe ideal, but a stripe is
       about 52 ohm end to end and draws about 0.1 mA per um. Fed at its two ends its middle sags
       about 135 mV, and fed every 50 um each gap sags 7.8 mV, so 16.8 + 4.2 + 7.8 = 28.8 mV
       (4.1%).
     - high
     - The top's share is the drop at every point of every stripe. The integration notes give
       each stripe's current at each M8 crossing at the workload's power.
     - ``make stripe-currents`` writes the table of the notes from the IR check's per-segment
       currents, and ``make checks-1.3`` rebuilds it from the 1.3 sign-off run and compares.
       Run 4: 17.0 to 23.0 mA per VDD stripe.
   * - S2
     - Straps added where the map marks the drop, at the clock root, cross 1.2's overflowed
       edges (x 199.5 and 221.2 um). An M4 strap at every rail takes one of 5.6 tracks a row, and
       an M5 column an M4 pad on every rail, so those edges go several tracks over, and a
       congested root once detoured the root clock net to 950 um.
     - high
     - A strap is drawn only where 1.2's global route has spare tracks across it, and never in
       the gcells of its overflowed edges; the added M8 straps take no track.
     - ``make strap-tracks-1.3`` on 1.2's route guides, seen to fail on an overflowed gcell under
       a strap (``make strap-tracks-bad``). Run 4: 0 to 11 tracks left at five of the six added M7
       straps, and 2 too few at the sixth (x 76.6 um), listed in ``signoff/pending``; none near an
       overflowed gcell, 4 edges over on 1.3's own global route (4 in 1.2), the arrival band met,
       1,506 hold cells.
   * - S3
     - If 1.0's worst point (17.7 mV) lay in the macro field, fixing the spine would leave every
       attempt at 2.53% or above.
     - high
     - The macro grid changes wherever a macro-field node of 1.0 or 1.2 lies above 16.8 mV.
     - ``make ir-map`` on 1.0 and 1.2: the worst macro-field node is 15.11 and 15.13 mV on VDD,
       13.61 and 13.63 mV on VSS, so the macro grid stays. Run 4's worst point is a macro at
       14.77 mV.
   * - S4
     - Three attempts that end at 2.7% while the notes still give the top a fixed 4.2 mV leave the
       switch at 23.1 mV (3.3%).
     - high
     - While the 2.4% goal is open, the notes give the top 3% less the block's signed-off drop;
       0.6% only once it is met.
     - Integration notes against the 1.3 sign-off: 14.77 and 13.48 mV meet the goal, so the top
       gets 0.6% (4.2 mV) on each rail.

Release 1.4
-----------

The plan of release 1.4 (the 1.5 GHz grade of the 1.3 block) was reviewed before work against
both limits files and the built 1.3 project. The stage budgets (493, 345 and 315 ps), the scaled
limits (3.34 mW per macro, 1,323 lookups/us, 2.4% only tightening), the bench at 666.6 ps (about
1,458 lookups/us), the port-skew bar, the macro windows (hold checks at both ends, so the period
does not move them) and the drop estimate (14.77 mV x 1.11, about 16.4 mV) all recomputed. The
findings T1 to T4 changed the plan as the fix column says. Outcomes are in the run record of 1.4,
``runs/14_release_1_4.rst``, whose run 5 is the release.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run, and outcome
   * - T1
     - The bank-group access paths are one-cycle paths, and each loses 74.1 ps with the clock.
       1.3's worst groups at SS, north 7 and 8 (+45 ps), south 7 and 8 (+47), south 5 and 6 (+59)
       and south 0 and 1 (+80), become about -29, -27, -15 and +6 ps. Their worst part is the
       fan-out into the mouth registers, wire across the spine, and the budget had only the macro
       read.
     - high
     - Budget rows for the far groups, worked first: sized or SLVT repeaters on the stage A to B
       nets, or the hash reduce moved into edge 1, with way access kept at edge 5. M6 straps
       over the macro rows are judged by these groups' return slack too.
     - Bank-group table at 1.5 GHz in every run record and the README, and sign-off setup at SS.
       Run 5: +71, +69, +104 and +121 ps at SS on sign-off's
       extraction, by cell choice alone; no RTL change.
   * - T2
     - ``rst_n`` keeps 40% of the period as input delay, so its path to the request valid
       register (+24.7 ps at SS in 1.0) loses 0.6 x 74.1 = 44.5 ps, to about -20 ps. Registering it
       breaks the first-cycle rules of reset, and the net starts where the halos bar buffers for
       about 86 um.
     - medium
     - A budget row (378 ps). ``rst_n`` gets its own repeater branch, SLVT where needed, to the
       request valid and result registers, apart from the bulk reset tree, checked at the first
       placement.
     - The first placement failed only on ``rst_n``: -48.5 ps into the ECC counters and -33.1 ps
       into the result registers. The tree stage's repair built the branch (an SLVT input buffer
       and SLVT inverters ahead of the result registers' reset gate). Run 5 at sign-off
       extraction: +80.5 ps into the request valid register, +45.8 ps into
       the result registers and +46.7 ps into the ECC counters. ``rst_n`` is not registered; the reset cases of the bench pass at
       666.6 ps.
   * - T3
     - Strap tracks counted on 1.2's route are valid only for 1.2's placement. 1.4 places anew,
       and 1.3's run 1, with grid additions at the floorplan, ended 10 edges over and -109.6 ps
       after the routed repair, about -184 ps at 666.6 ps.
     - medium
     - A trial placement and global route of 1.4 on the floorplan's grid first; strap offsets
       chosen and tracks counted on that route; straps joined before the global route.
     - ``make grt-1.4-trial`` and ``make strap-tracks-1.4``: every added M6 and M7 strap leaves
       4 to 20 tracks spare on the trial route and touches none of its overflowed gcells. Run 5:
       7 edges over on its own global route (listed), +12.9 ps after the routed repair and
       +25.7 ps at sign-off.
   * - T4
     - CI took 29.5 minutes in 1.3. A third function run and 1.4's own synthesis and equivalence
       take it to 37 to 40.
     - medium
     - Function checks and the flow on 1.4 only in CI; 1.0 and 1.1 function checks in make
       signoff, their inputs, and 1.3's, proven unchanged in seconds.
     - CI on a clean clone of commit e198f38: 29 minutes 51 seconds. ``make
       check-release-inputs-bad`` fails the 1.3 record on a changed 1.3 input.

The plan's macro power row gave 120 mW, the added figure alone; sign-off adds it to each macro's
Liberty power, about 272 mW at 1.5 GHz against 244.4 mW in 1.3. The row was corrected before work.
