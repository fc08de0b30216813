Cedar-EMT design plan
=====================

Cedar-EMT is the exact-match lookup engine of one ingress pipeline. It sits between the key builder
(west) and the action stage (east), takes one 128-bit request per cycle and returns one result
exactly 28 cycles later. Each lookup key is hashed three ways, two cuckoo ways are probed in
parallel, and a miss whose probed buckets carry an overflow hint is reissued once to a small overflow
table. The switch has 16 copies, one per 800 Gb/s pipeline, and each must sustain 1.19 G lookups/s
at minimum frame size. At 1.35 GHz and one request per cycle the block gives 1.35 G lookups/s.

The block is one flat ASAP7 level with 36 single-port fakeram_256x128 macros, one clock and full
scan. What is seen at the ports is specified in the interface document (Cedar-EMT interface), and
this plan covers how the block is built.

Tables and macros
-----------------

A slot is one 128-bit macro word, and a bank group is ``SLOTS`` macros read at one row address. We
planned ``SLOTS`` = 4 and kept the option of 2 after trial synthesis. At 2 the ways regroup into
twice as many two-slot groups, so capacity, macro count and throughput stay the same while the
compare and return widths halve.

.. list-table::
   :header-rows: 1

   * - Table
     - Macros
     - Groups (SLOTS 4 / 2)
     - Buckets (4 / 2)
     - Entries
   * - way 0
     - 16
     - 4 / 8
     - 1,024 / 2,048
     - 4,096
   * - way 1
     - 16
     - 4 / 8
     - 1,024 / 2,048
     - 4,096
   * - overflow
     - 4
     - 1 / 2
     - 256 / 512
     - 1,024

Trial synthesis gave 48,109 cells (19,065 flops) at ``SLOTS`` = 4 and 41,126 (16,434 flops) at 2,
before scan. Two slots take only 14% off, because the read-data capture registers, the key
pipeline and the reorder buffer keep their size. ``SLOTS`` is 4, the top of its range.

Size
~~~~

The block was planned at about 75,000 cells. At ``SLOTS`` = 4 it has 48,109 cells at synthesis and
about 60,000 once routed, so its planned size is now about 48,000 cells at synthesis and 60,000
routed, with the 36 macros. The count was the only part of the estimate that missed. The planned
11,500 um2 of cells with scan came out at 9,948 um2 at the start of placement, 13% less, while the
count is 36% less. The two part because the netlist is made mostly of registers: 19,065 of the
48,109 cells are flops, and each scan flop (SDFHx1, 1.35 x 0.27 um) takes 0.36 um2, so the flops
alone hold 6,950 um2, 70% of the cell area. An average cell is therefore 0.21 um2, where 11,500
um2 over 75,000 cells assumed 0.15 um2. Neither figure was padded or cut: every cell serves the
function, and the routed count grows only by the clock tree, the timing repair and the hold
buffers.

The SEC-DED code is an extended Hamming code, which fits the 120 data bits exactly: 127 positions
hold 120 data and 7 check bits, and an eighth bit gives overall parity.

Pipeline
--------

Edge ``n`` is the n-th rising edge after the one that captures the request. Every access of a request
to the ways is made at its edge 5 and every access to the overflow table at its edge 13, reads and
writes alike. Because only one request is captured per cycle, a single-port macro never sees two
accesses in one cycle. A configuration beat never reissues, so it can use its own overflow slot.

.. list-table::
   :header-rows: 1

   * - Edge
     - First pass
     - Overflow pass
   * - 0
     - input registers
     -
   * - 1
     - decode, write staging, seed update, hash AND-XOR
     -
   * - 2
     - hash reduce, bucket indices, check bits of a write
     -
   * - 3
     - fan-out stage A on the spine
     -
   * - 4
     - fan-out stage B at each pair's mouth, driving the macro pins
     -
   * - 5
     - way macros sample address, read or write
     -
   * - 6
     - read data captured at the pair's mouth, select flag per group
     -
   * - 7
     - return stage, AND-OR across each half's groups
     -
   * - 8
     - compare input registers
     -
   * - 9
     - syndromes
     -
   * - 10
     - correct and compare
     -
   * - 11
     - slot select, hit, hint, first-pass result into the reorder buffer
     - overflow issue
   * - 12
     -
     - overflow pair-mouth registers
   * - 13
     -
     - overflow macros sample address
   * - 14
     -
     - read data captured
   * - 15
     -
     - compare input registers
   * - 16
     -
     - syndromes
   * - 17
     -
     - correct and compare
   * - 18
     -
     - overflow result merged by tag
   * - 19 to 27
     - reorder buffer, transport to the east edge
     -
   * - 28
     - result registers drive ``res_valid`` and ``res_data``
     -

The farthest bank group's read data reaches the compare input registers at edge 8, two cycles
inside the bound of 10. We keep those two cycles for wire stages, should the return buses need them.
The overflow pass is held to the same bound, counted from its issue at edge 11, and its read data
reaches the compare at edge 15, four cycles after the issue.

Return crossbar
~~~~~~~~~~~~~~~

The read-data capture registers at each pair's mouth are clock-gated and keep their old word when
their group is not read. A plain OR of the groups would then mix a stale bucket into the next lookup,
so each group has a one-bit select flag in an ungated flop that reset clears, and every OR of the
crossbar takes each group's word ANDed with its flag. This holds for the halves at edge 7, the centre
merge at edge 8 and the two overflow groups at ``SLOTS`` = 2.

Reset
~~~~~

Reset is synchronous and at least 300 cycles long. While it is held the valid bits of the request,
probe, reorder and result stages and the write stage are cleared, seeds return to their defaults, no
request is captured and no result leaves. The request unit also issues a clear write every cycle
through the normal write path to all macros at once, from an 8-bit row counter that is held at zero
outside reset. The fan-out and mouth control bits carry this sweep and are therefore not reset.

The minimum length follows from the sweep. From any start state, the writes in flight drain within
13 cycles (the overflow access at edge 13 is the last), and the next 256 cycles write every row, so
269 cycles clear every macro and 300 leave a margin of 31. Note that this holds for any
start value of the counter, which is why it needs no reset of its own. In a four-state simulation
that starts in reset, however, the counter stays unknown and the first reset clears no row.

A clock gate never passes the edge that a synchronous reset needs while it is closed, so every
``emt_clock_gate`` opens while reset is held or ``scan_en`` is high, and no valid flop sits behind
its own stage's gate.

Floorplan
---------

Each fakeram_256x128 is 16.72 um wide and 84.0 um tall, with all signal pins on M4 along one long
edge and obstructions on M1 to M4. In R0 the pins lie on the west edge, with ``clk``, ``ce_in``,
``we_in`` and the address at the top (around 78 to 83.6 um), the write data from 39 to 76 um and the
read data from 0 to 36.6 um.

The macros stand in two rows, one at the north core edge and one flush with the south, and all
standard cells sit in the spine between them. Each row has nine facing pairs, two macros whose pin
edges face each other across a pin channel of 12 um. The south row is placed in MY (west macro) and
R0 (east macro), and the north row in R180 and MX, so that in both rows the clock, control and address
pins face the spine and the read data lies up to 86 um into the channel. Each macro has a halo of
6 um on its pin edge, so that the two halos of a pair fill the channel, and 1 um on its other edges.

The north row holds way 0 and the south row way 1. Pair 4 of each row, the middle one, holds the
overflow table, so the overflow group and the compare sit together at the centre of the spine with
the way groups on both sides. At ``SLOTS`` = 4 a way group is two neighbouring pairs (pairs 0 and 1,
2 and 3, 5 and 6, 7 and 8), and pairs 0 to 3 form the west half, 5 to 8 the east half.

From west to east the spine holds the input registers, decode and hash, the fan-out trunk, the
compare and overflow logic at the centre, then the reorder buffer and the result registers. Request
pins are on the west edge within the spine's height, and result pins on the east edge. ``clk`` enters
at the middle of the south edge, in the overflow pair's channel, with ``rst_n`` and ``scan_en``
beside it, and the scan pins are spread over the south channel mouths.

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Figure
   * - row width
     - 18 macros of 16.72 um, 9 pin channels of 12 um, 8 gaps of 2 um between pairs, 1 um at each
       end
     - 427.0 um
   * - macro row with halos
     - 84.0 + 1 + 1
     - 86.0 um
   * - macro area
     - 36 x 16.72 x 84.0
     - 50,562 um2

Outline
~~~~~~~

The outline was fixed at RTL freeze from the measured cell area. The RTL is frozen at commit
e1272da, and from then on an RTL change needs a reason from a report, a review or a failing test.
At the start of placement the standard cells, scan flops and tap cells take 9,948 um2. The macros
with their halos take 72,586 um2 of the core (each 23.72 um wide with its halos and 85 um tall
inside it, since the outer halo of a row flush with the core edge falls outside). At 62% the cells
therefore ask for a core of 9,948 / 0.62 + 72,586 = 88,631 um2, and the half-point window around
62% gives 88,500 to 88,760 um2.

The width is set by the macro rows, 427.0 um, so the core must be about 207.6 um tall. It must be a
whole number of 0.27 um rows, or the flow trims it, and 769 rows give 207.63 um and 61.9%. The
pins of a mirrored north macro lie on the M4 tracks (every 48 nm, from 12 nm) only when its bottom
edge is 24 nm above a multiple of 48 nm. At this height that puts the north row 6 nm below the top
edge, which the macro script finds from the track grid and which the 1 um outer halo covers.

We kept the width and took the height from the rows, rather than a core 8 rows shorter and 2.7 um
wider, because the last global routes of the earlier outline overflowed only on horizontal gcell
edges, in the spine and over the overflow pair. Height is where the spine's horizontal tracks come
from, and a wider core adds none.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - die and core
     - 426.978 x 207.63 um (2.06 to 1), 88,653 um2
   * - spine, between the inner halos
     - 426.978 x 37.62 um
   * - area that macros and halos leave
     - 16,067 um2
   * - starting utilization
     - 61.9%

Routing uses M1 to M7, and M8 and M9 carry power only. The peak demand is at the centre, where both
ways' returns (2 x 512 bits at ``SLOTS`` = 4), the fan-out bus (about 160 bits) and the key (104 bits)
meet. The returns therefore run over their own macro row on M6 and M7, which the macros leave free.
Each pair's channel carries about 400 nets (256 read data, 128 shared write data, address and control)
against about 330 M3, 250 M5 and 190 M7 tracks in 12 um.

Clocking
--------

There is one clock, ``clk``, at 740.7 ps (1.35 GHz) in functional mode and 10 ns in scan shift. It is
timed at SS, 0.63 V, 100 C for setup and at FF as well for hold, with 5% OCV on cells and nets,
22 ps of setup and 8 ps of hold uncertainty. The macros have only a typical timing view, so they
take a 10% derate and their timing figures are estimates.

The macros need 50 ps of hold on every input at every corner (55 ps with the derate), while a mouth
register gives only about 30 ps from clock to output at FF. We therefore take the macro clock pins
off the register tree during clock-tree synthesis and drive them from their own leaf buffers, clocked
about 40 ps ahead of the mouth registers. That covers the input hold without delay cells on some
2,700 nets and hands the same 40 ps to the read path.

Clock gates sit on every register group with an enable: the read-data capture of each group, the
write data, the seed registers and the pipeline data gated by valid. Flops and clock buffers are LVT,
and SLVT is used only where a path needs it, within 25% of the cells.

Stage budget
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - period
     - 740.7 ps
   * - setup uncertainty
     - 22 ps
   * - scan flop clock to QN at SS (SDFHx1, LVT)
     - 73 to 94 ps
   * - scan flop setup at SS
     - 23 to 30 ps
   * - logic and wire per stage, (740 - 22 - 28 - 10) / 1.05 - 85
     - about 560 ps
   * - macro clock to read data at SS with the derate, 218 x 1.1
     - 240 ps
   * - longest return wire, farthest read-data pin to its mouth register
     - about 100 um
   * - longest fan-out wire, input registers to the east-most mouth
     - about 430 um in two stages

Power and test
--------------

The grid has M1 and M2 rails, M5 and M7 vertical straps, M6 horizontal straps, and M8 and M9 straps
for power alone, with the block's supply pins on M9. M5 straps cross each macro to reach its M4
supply pins. The static drop must stay within 3% of the supply on each rail, at 3 mW for each of the
36 macros with all of them active (108 mW) on top of the logic.

Every flop is a scan flop. The 16 chains are stitched by location after global placement, balanced
to within one flop, and shifted at 100 MHz with ``scan_en`` high. The scan ports stand in the RTL,
with the outputs tied low until the chains are stitched. Right after the clock tree each chain is
walked again through the same flops, leaf by leaf from the latest leaf at the fast corner to the
earliest, so that a hop between leaves never captures later than it launches. That took the hold
buffers of the routed block from 12,309 to 5,278. The last flop of each chain stays in place,
because its output reaches ``scan_out`` through cells that synthesis may share with the function.

In scan shift the constraints leave ``scan_en`` free, so that its own paths to the SE pins of the
19,065 scan flops and 159 clock gates are timed for setup and hold at 10 ns. The flow's repairs cut
its setup at the functional clock, because it changes only between shift and capture and its
buffer tree alone takes about 1.3 ns at SS. Sign-off's figures for these paths are in the README.

Release 1.1: ECC event counts
-----------------------------

Release 1.1 adds the ECC event counters and the STATUS beat of the interface specification (Cedar-EMT
interface, ECC event counts) as a functional ECO on the routed 1.0 block. The outline, pins,
placement, clock tree and grid of 1.0 stay as they are, and every 1.0 cell keeps its place and its
connections but for the 33 inputs that take the override.

The RTL change is the unit ``emt_status``, placed between the last transport stage of
``emt_reorder`` and ``emt_result``. It holds the two 16-bit counters, counts from bits [121:120] of
the beat that enters the result registers when that beat leaves, and on a STATUS beat replaces the
error bit and payload [31:0] with the counts. Every other bit passes through as a wire. The 1.0
decode already treats opcode 6 as a beat that touches nothing, so no other unit changes. The 1.0
RTL stays locked, and ``eco/rtl.patch`` adds the unit and its instance to a copy.

Splice
~~~~~~

In the routed 1.0 block each ``res_data`` input is a NOR2 of a transport-stage QN (the beat
inverted) and the inverted present signal, followed by hold buffers. We synthesize
``emt_status`` alone inside a small wrapper (``flow/eco/emt_status_splice.sv``) whose ports are the
inverted nets that the block already has: the transport QN of the opcode, error, flag and payload
bits, the QN of the transport valid bit, and a copy of ``rst_n``. Its outputs are the inverted
override, which the 33 NOR2 inputs of ``res_data[123]`` and ``res_data[31:0]`` move onto. No
inverter is added on either side, and the other 95 result bits keep their wiring.

The counter flops sit on the clock leaves of the result registers, which no clock gate drives, so
that an event is counted even when no traffic follows it. Each leaf takes at most three of them.
They take ``rst_n`` itself, as the result registers do, so the counts clear in the first cycle of
reset. ``rst_n`` arrives late (its port budget is 40% of the period), so the unit is synthesized
with the reset 450 ps into the cycle and the transport outputs at 150 ps, which keeps the reset out
of the counters' carry logic.

The new cells start at the mean place of the 1.0 cells that they connect to and are legalized into
free sites with every 1.0 cell locked. The 32 flops join scan chains 13 to 15, which reach the east
end, in groups of 10, 10 and 12, so that each chain keeps its inversion parity. Each group is split
in at the hop of its chain that it lengthens least. Chains 13 to 15 are then 1,201, 1,201 and 1,203
flops long against 1,191 and 1,192 for the others, a spread of 12.

Route and repair
~~~~~~~~~~~~~~~~

The nets of the new cells, the beat nets that lost their NOR2 pins and the split scan hops lose
their 1.0 wires and are routed again, globally and then in detail, while every other wire of 1.0
stays. The repair then works only where the splice broke timing: start cells keep their masters, so
setup repair can only size the new cells and buffer their nets, and each new register input (new
flops and the flops after the split hops) that comes within 10 ps of hold gets one buffer. The same
10 ps was the margin of the 1.0 routed repair. Fill and GDS follow as in 1.0.

ECO targets
~~~~~~~~~~~

The ECO has its own targets, held by sign-off's [frozen] check and goals against the routed 1.0
DEF. No 1.0 cell may move or be removed, and the ports, pins, pin order, outline and clock tree
(less the new sinks) stay. The unit synthesizes to 188 cells, 32 of them flops. Setup repair on the
unit's own nets and a few hold buffers add up to about 50 more, so the ECO may add at most 260
cells. It touches about 250 nets in the splice and up to 180 in the repair, so at most 450 nets may
be routed again.
