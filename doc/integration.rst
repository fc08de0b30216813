Cedar-EMT integration notes
===========================

Cedar-EMT is one flat ASAP7 block with one clock, ``clk`` at 740.7 ps (1.35 GHz) or, in the 1.4
grade, 666.6 ps (1.5 GHz), and 36 fakeram_256x128 macros. The key builder drives its request bus on
the west edge and it returns results to the action stage on the east edge, exactly 28 cycles later
(Cedar-EMT interface, Timing of a beat). These notes are for the switch top level, which places the
block as a hard macro from the views below.

These notes describe release 1.3, the 1.2 design (the function of release 1.1, laid out from
synthesis on the outline, pins, macro placement and M9 stripes of 1.0) laid out again with added
grid straps, so that the block's static drop stays within 2.4% per rail and the top gets 0.6%.
Its placement, clock tree and scan order are those of 1.2. Release 1.3 is signed off, and two of
its own layout targets stay open (README, Status). The figures here come from run 4 of the run
record "Release 1.3: the block's share of the supply drop" (``runs/13_release_1_3.rst``): its whole
sign-off run, and ``make handoff`` and ``make handoff-check`` on its block. The clean ``make
signoff`` of the README rebuilt that block byte for byte.

Release 1.4 is the same block in a 1.5 GHz grade, with the same abstract. What differs for the top
is in "The 1.5 GHz grade" below, and the rest of these notes holds for both grades.

Changes from 1.2
----------------

For the top, release 1.3 changes the timing views, the clock latency by 1 to 2 ps and the IR-drop
share, and nothing else.

* The function and the 28-cycle latency are those of 1.1 and 1.2.
* The outline, the pins and their order, the supply stripes and the abstract are those of 1.0.
  The hand-off check shows that ``cedar_emt.lef`` and ``pin_order.csv`` equal 1.0's line for line.
* The timing models, netlist, SPEF and GDS are new. The mean register clock arrival is 314.6,
  233.2 and 188.2 ps at SS, TT and FF, later than 1.1's by 2.0, 2.7 and 2.3 ps and than 1.2's by
  1.8, 1.5 and 1.1 ps (Clock, below), within the 5 ps that a top balanced to 1.1's arrival allows.
* The scan chains and their order are those of 1.2 (``scan_chains.txt`` is the same file).
* The block's own IR drop is 2.11% on VDD and 1.93% on VSS, within its 2.4%, so the top's share is
  0.6% (4.2 mV) per rail at every point of every M9 stripe (Supply, below).

Against 1.1, release 1.2 gave each ``req_data`` and ``req_valid`` input one delay cell in front of
its register and took the scan chains by clock branch (chains 0 to 8 have 1,194 flops and chains 9
to 15 have 1,193). Both stay in 1.3.

The views of 1.0, 1.1 and 1.2 are still built by ``make final handoff-1.0`` into
``build/handoff-1.0/``, by ``make eco-layout handoff-1.1`` into ``build/handoff-1.1/`` and by
``make final-1.2 handoff-1.2`` into ``build/handoff-1.2/``.

The 1.5 GHz grade
-----------------

Release 1.4 is the same block in a grade at 1.5 GHz (666.6 ps), for tops whose ingress pipelines
run at that clock. Its function, its latency of 28 cycles, the outline, the pins and their order,
the supply stripes and the abstract are those of 1.3, so one top floorplan takes either grade: the
hand-off check shows that 1.4's ``cedar_emt.lef`` and ``pin_order.csv`` equal 1.0's line for line.
The netlist, SPEF, GDS and timing views are the grade's own, and ``make final-1.4 handoff`` writes
them into ``build/handoff/`` (``make final-1.3 handoff-1.3`` writes the 1.35 GHz views into
``build/handoff-1.3/``). The figures below come from the 1.4 release run (run 5 of
``runs/14_release_1_4.rst``).

.. list-table::
   :header-rows: 1

   * - Item
     - 1.35 GHz (1.3)
     - 1.5 GHz (1.4)
   * - clock period in functional mode
     - 740.7 ps
     - 666.6 ps
   * - request input delay, result output delay, from the mean register arrival
     - 300 ps, 330 ps
     - 300 ps, 330 ps
   * - ``rst_n``, ``scan_en`` and ``scan_in`` input delay, ``scan_out`` output delay (40%)
     - 296.3 ps
     - 266.6 ps
   * - scan shift
     - 100 MHz, 4,000 ps for every port
     - the same
   * - mean register clock arrival at SS, TT, FF (sign-off)
     - 314.6, 233.2, 188.2 ps
     - 316.2, 235.3, 190.4 ps
   * - latency, request capture to result, at any corner
     - 28 cycles, 20.74 ns
     - 28 cycles, 18.66 ns
   * - worst static drop inside the block, VDD and VSS
     - 14.77 mV (2.11%), 13.48 mV (1.93%)
     - 13.78 mV (1.97%), 12.88 mV (1.84%)
   * - the top's share per rail, at every point of every M9 stripe
     - 0.6% (4.2 mV)
     - 0.6% (4.2 mV)
   * - current of each M9 stripe at each M8 crossing
     - ``doc/integration_stripes.rst``
     - ``doc/integration_stripes_1_4.rst``

The port budgets are the same in absolute time in both grades, because the key builder's launch
and the channel to the action stage do not get faster with the clock, so at 1.5 GHz the top keeps
300 ps from its launching register to a request pin and 330 ps from a result pin to its capturing
register. Only the control ports, whose budget is a share of the period, get less. The block's
drop at 3.34 mW per macro, the 1.35 GHz figure scaled by the clock, stays within its 2.4% per rail,
so the top keeps 0.6% in this grade too. Each M9 stripe takes more current than at 1.35 GHz
(19.5 to 25.7 mA a VDD stripe and 18.0 to 27.6 mA a VSS stripe, 464.0 mA a rail against 415.7 mA),
and the companion page gives each stripe's current at each M8 crossing at the workload's power at
1.5 GHz. The M8 straps of 1.4 are those of 1.3, so each stripe has the same 13 crossings on each
rail. The timing models' clock-tree delays are 153.4 to 320.8 ps at SS, 119.7 to 250.0 ps at TT
and 100.4 to 209.3 ps at FF (``make handoff-check``), and the block's worst hold slack at sign-off
is 7.5 ps at FF.

Views
-----

``make final-1.4 handoff`` writes the views of the 1.4 block into ``build/handoff/``, and ``make
final-1.3 handoff-1.3`` those of the 1.3 block into ``build/handoff-1.3/``. To hand off a block that was kept
elsewhere, give its results folder as ``HANDOFF_RESULTS=FOLDER``. The hand-off rules read that
block and build nothing. ``make handoff-check`` then checks the views against the netlist and the
routed DEF.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``cedar_emt.gds``
     - the final layout
   * - ``cedar_emt.lef``
     - abstract at the die outline, with the signal pins, the supply pins and obstructions
   * - ``cedar_emt_SS.lib``, ``cedar_emt_TT.lib``, ``cedar_emt_FF.lib``
     - timing models of the functional mode, one per corner
   * - ``cedar_emt.v``
     - the final netlist, flat
   * - ``cedar_emt.spef``
     - parasitics of the routed block
   * - ``cedar_emt.sdc``
     - the functional constraints that sign-off read
   * - ``cedar_emt_resolved.sdc``
     - the same constraints as the timer holds them at SS, with the budgets written as plain
       numbers and without ``set_driving_cell``
   * - ``timing_model.sdc``
     - the same constraints without ``set_driving_cell``, from which the timing models were written
   * - ``pin_order.csv``
     - every signal port with its edge, layer and centre in um, in order along each edge
   * - ``scan_chains.txt``
     - each chain's flops in shift order, from ``scan_in`` to ``scan_out``

The kit has one set of extraction rules, so one SPEF serves every corner. Sign-off's own
extraction of this block gave 311.01 pF of wire capacitance at SS, TT and FF alike.

``cedar_emt.sdc`` sources the sign-off helper ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``,
so it can only be read where that helper is installed. ``cedar_emt_resolved.sdc`` needs no helper.
The budgets are listed under Port budgets below.

Outline and pins
----------------

The outline is 426.978 by 207.63 um, and the abstract gives exactly that SIZE. It obstructs M1 to
M9 over the whole outline, so the top can route nothing across the block.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Span
   * - west
     - ``req_valid``, ``req_data[0]`` to ``req_data[127]``
     - M4
     - y = 85.98 to 121.64 um, in that order upwards
   * - east
     - ``res_valid``, ``res_data[0]`` to ``res_data[127]``
     - M4
     - the same y as the west pins, bit for bit
   * - south
     - ``rst_n``, ``clk``, ``scan_en``
     - M3
     - x = 211.473, 213.489 and 215.469 um, in the overflow pair's channel
   * - south
     - ``scan_in[i]`` and ``scan_out[i]`` side by side
     - M3
     - x = 19.737 to 407.241 um, two chains at each of the other eight channel mouths
   * - north
     - none
     -
     -

The bus pins stand 0.288 um apart, with eight steps of 0.24 um. For example ``req_data[0]`` is
centred at (0.042, 86.268) and ``res_data[0]`` at (426.936, 86.268). ``pin_order.csv`` holds every
position.

Supply
------

VDD and VSS are pins on M9 only. Each net has 20 stripes, 1.6 um wide and running the full height
of the block at a pitch of 21.6 um. VDD stripes are centred at x = 7.2 + 21.6 k um and VSS stripes
at x = 4.0 + 21.6 k um, for k = 0 to 19. The top must connect both nets to all 40 stripes.

Every stripe runs exactly from the south edge to the north edge (y = 0 to 207.63 um), and no
shape of the block, in the layout or in the abstract, lies outside the outline.

Sign-off's static IR check holds each net at one voltage over the whole length of its 20 stripes.
At TT and 0.70 V, for 291.0 mW in the workload test, it gave a worst drop inside the block of
14.77 mV on VDD (2.11%) and 13.48 mV on VSS (1.93%), both at a macro of the field, and 13.25 and
12.42 mV in the spine. The block holds its share of the specification's 3% per rail, 2.4%
(16.8 mV).

The top's share is therefore 0.6% (4.2 mV) per rail, from its bumps to every point of every M9
stripe, not to the stripes' ends. A stripe is 1.6 um wide and 207.6 um long at 0.401 ohm a square,
52 ohm end to end, and it takes about 21 mA, most of it at its M8 crossings. Fed only at its two
ends, its middle would sag by about 137 mV, so the top must feed every stripe along its length,
with a bump, a pad strap or a top-level strap at least every few M8 crossings. A release whose
block misses 2.4% leaves the top 3% less the block's signed-off drop on each rail instead (1.2:
0.05% on VDD and 0.38% on VSS).

The macros' power comes only from their view, so sign-off marks power and IR drop as estimates.
The companion page "Supply current of the M9 stripes" (``doc/integration_stripes.rst``, written by
``make stripe-currents`` from the IR check's per-segment currents of the 1.3 sign-off run) gives,
for each stripe, the current that it feeds into the block through its via array at each M8 strap
of its rail, at the workload's power, so that the top can size its feed to them. A VDD stripe
takes 17.0 to 23.0 mA and a VSS stripe 15.5 to 25.0 mA, and each rail 415.7 mA in all. The six M8 straps that release 1.3 adds over
the spine (y 79.6 to 126.0 um) are among the crossings, so each stripe has 13 on each rail.

Clock
-----

There is one clock, ``clk``. The timing models count every arc from the block's ``clk`` pin, so
they already contain the block's own clock tree. Each model also carries the tree as clock-tree
delays on ``clk``. The minimum ends at the macro clock pins, which sit on leaves of their own ahead
of the register tree (Cedar-EMT design plan, Clocking), and the maximum ends at a flop. Sign-off's
mean arrival at the registers is the time from which the port budgets count.

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock-tree delay in the model, min to max (ps)
     - Mean register arrival, sign-off (ps)
   * - SS
     - 149.7 to 322.8
     - 314.6
   * - TT
     - 116.7 to 251.4
     - 233.2
   * - FF
     - 97.5 to 210.1
     - 188.2

Model figures are the first points of their tables (no slew at ``clk``), as ``make
handoff-check`` prints them. The
mean arrival of 1.1 was 312.6, 230.5 and 185.9 ps. The plan holds 1.2 and 1.3 within 5 ps of
those, and 1.3 lies within 2.7 ps at every corner (1.2: 312.8, 231.7 and 187.1 ps). Sign-off's port
skew, the farthest port register from the mean, is 26.6 ps in functional mode and 34.0 ps in scan
shift at SS, against 25.7 and 34.2 ps in 1.2 and 34.4 and 37.7 ps in 1.1.

The top should balance its tree so that the block's registers are clocked together with the
registers that drive and capture its buses, which means driving ``clk`` early by about the mean
arrival above.

Scan
~~~~

The block has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``. Since 1.2 each chain takes its
flops by clock branch, so every order differs from 1.1's, and 1.3 keeps 1.2's order. Chains 0 to 8 have 1,194 flops and
chains 9 to 15 have 1,193 (in 1.1, 1,191 to 1,203), and ``scan_chains.txt`` gives every order.
``scan_en`` is low in functional mode, where sign-off holds it at 0 by case analysis, and high in
scan shift, where ``clk`` runs at 100 MHz. In scan shift ``scan_en`` is timed like any input, with
4 ns of input delay, and its paths to the 19,224 SE pins of 1.0 had 4,378 ps of setup slack at SS
and 69.7 ps of hold slack at FF at that block's sign-off. In 1.3 the whole shift mode has 3,648 ps of
setup slack at SS and 6.7 ps of hold slack at FF (1.2: 3,630 and 8.6 ps). A chain shifts one bit per cycle, so a full load
takes 1,194 cycles.

The timing models are of the functional mode alone. ``scan_en`` therefore has no arcs in them,
while ``scan_in`` has setup and hold checks and ``scan_out`` has clock-to-output arcs at the
functional clock. Shift must be timed at the top from the netlist and SPEF, with the shift
constraints of the block (``constraints/shift.sdc``).

Reset
~~~~~

``rst_n`` is synchronous and active low, and must be held low for at least 300 cycles of ``clk``
(Cedar-EMT interface, Reset), because the block clears every macro row through its normal write
path while reset is held. No request is accepted and no result leaves during reset, and a request
in the first cycle after it is served normally. After scan shift the block must be reset before
functional traffic.

Port budgets
------------

The block was closed to these budgets. Each delay counts from the mean clock arrival at the block's
registers, and every minimum delay is 0. Every input is driven by a BUFx4_ASAP7_75t_L and every
output is loaded with 6 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Budget of the top
   * - ``req_valid``, ``req_data``
     - functional
     - input delay of 300 ps
   * - ``res_valid``, ``res_data``
     - functional
     - output delay of 330 ps
   * - ``rst_n``, ``scan_en``, ``scan_in``
     - functional
     - input delay of 296.3 ps (40% of 740.7 ps)
   * - ``scan_out``
     - functional
     - output delay of 296.3 ps
   * - every port
     - scan shift
     - 4,000 ps (40% of 10 ns)

In other words, the top has 300 ps from the clock at its launching register to a request pin, and
330 ps from a result pin to the setup of its capturing register.

Hold margin at the top
----------------------

The block's worst hold slack at sign-off is 6.7 ps at FF (11.5 ps at SS). Its repairs keep a margin
of 5 ps on the global routes and 10 ps on the routed block in their own view, and hold cells with
more than 10 ps to spare were taken out again. Timed flat at the top, with the top's own clock tree
and OCV on the shared part of it, the block's inner hold paths can read a few ps worse than alone,
and the margin is kept for that. The top should time hold flat once, from the block's netlist and
SPEF, rather than trust the timing model alone for the block's inner paths.

Corners
-------

The timing models are for three corners of the kit's LVT and SLVT cells. Each was written in a
layout session of its own, with only that corner's libraries, the macro's view and the SPEF
loaded.

.. list-table::
   :header-rows: 1

   * - Corner
     - Supply, temperature
     - ``res_data`` clock to output (ps)
     - ``req_data`` setup, hold (ps)
   * - SS
     - 0.63 V, 100 C
     - 354.2 to 409.2
     - -41.1, 191.1
   * - TT
     - 0.70 V, 25 C
     - 264.9 to 303.4
     - -53.8, 153.5
   * - FF
     - 0.77 V, 0 C
     - 214.0 to 243.3
     - -58.2, 134.9

The views of 1.2 give ``res_data`` clock to output of 351.0 to 411.5 ps at SS, 262.4 to 303.5 ps
at TT and 212.1 to 243.6 ps at FF, and ``req_data`` setup and hold of -51.1 and 190.8, -59.8 and
153.6, and -62.3 and 135.1 ps. Those of 1.1 give ``req_data`` setup and hold of -63.7 and 204.4 ps
at SS, -64.8 and 161.0 ps at TT and -62.0 and 138.3 ps at FF.

The clock-to-output columns give the earliest and the latest of the 128 bits, and setup and hold
the worst bit, all at the first points of the tables (no slew at ``clk`` or at the data pin, and
the least load of each table). A
negative setup means that a request bit may reach its pin after the edge reaches ``clk``, because
the block's tree delays its registers.

Each clock-to-output arc is written twice. The group with an ``sdf_cond`` holds the early times and
the other one the late times, so a timer takes the first for hold and the second for setup. The
setup and hold checks on the inputs carry the block's OCV derates (5%, and 10% on the macros), but
the clock-to-output arcs and the clock-tree delays do not.

The macro has a typical view only (0.70 V, 25 C), which every corner uses. Sign-off therefore
treats every path that touches a macro as an estimate. The port arcs begin and end at flops, so in
these models only the minimum clock-tree delay, which ends at the macro clock pins, is such an
estimate.

The check
---------

``make handoff-check`` fails when a view is missing or empty, when the LEF's SIZE differs from
the DEF's die, when the LEF, ``pin_order.csv`` or a timing model lists other ports than the netlist,
when the supply pins are not on M9 alone, and when a ``res_data`` clock-to-output arc at FF is not
smaller than at SS. The last of these catches a fast model written with the slow corner loaded as
well, which then carries the slow clock-to-output and hides hold misses at the top.
It also fails when a pin shape or obstruction of the abstract, or a pin or special-net shape of the
routed DEF, lies outside the outline, and when the abstract or the pin order differs from 1.0's.
``make handoff-check-bad`` shows the check failing on a copy with one pin taken out of the
abstract, on a copy whose fast model is the slow one, on a copy with a VDD stripe of the abstract
moved 1 um north, and against a 1.0 pin order without its last pin.
