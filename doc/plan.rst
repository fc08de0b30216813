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

Release 1.2: the 1.1 function laid out anew
-------------------------------------------

Release 1.2 lays out the function of release 1.1, the 1.0 RTL with the 1.1 patch and no RTL
change, in full from synthesis to GDS. The outline (426.978 x 207.63 um), the pins and their order,
the macro placement and the power grid are those of 1.0, so the top sees the same abstract. The
clock tree, the scan order and the hold repair are new, and they are designed around the register
transfers of the pipeline. 1.2 is a flow variant on top of the 1.0 settings (``flow/config_1_2.mk``
and ``flow/1_2/``), and 1.0 and 1.1 stay buildable and signed off, unchanged.

The reason is the hold repair of 1.0. The routed 1.0 block carries 5,365 hold cells, and 1.1 adds
five on scan inputs (5,370). Most of them pad transfers with no logic at all, because the 1.0 tree
lets the clocks of two neighbouring registers part far above them.

Hold cells of 1.0
~~~~~~~~~~~~~~~~~

``scripts/hold_groups.tcl`` (``make report-hold-groups``) follows each hold cell of a routed
database to the ends that it pads and to the starts before its chain, and puts it in a group. A cell
that drives another hold cell is chained, and a cell that fits several groups is counted once. On
the routed 1.0 database it gives these groups.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Group
     - Cells
     - Cause
   * - inputs
     - 312
     - The request ports (``req_*``) have a minimum input delay of 0 from the mean clock arrival,
       while the request registers are clocked later than the mean.
   * - transfers
     - 2,194
     - Zero-logic transfers whose registers' clocks part high in the tree. The 159 clock gates of
       1.0 sit 60 to 190 ps into the tree at FF, where the mean register arrival is 186 ps, each
       over a buffer tree of its own. Below the point where the clocks of a transfer between two
       gates part, each path is therefore up to 150 ps long.
   * - capture behind macros
     - 0
     - Read data from the macros into the capture registers.
   * - SI
     - 303
     - Scan hops between clock leaves.
   * - macro inputs
     - 863
     - Macro inputs of pairs whose lead does not cover the macros' hold.
   * - chained
     - 1,693
     - The second and later cells of a chain, where one buffer was too short because the delay
       cells are barred.
   * - total
     - 5,365
     -

Two clocks that part 150 ps above their registers take 0.05 x 150 + 0.05 x 150 = 15 ps of OCV
below that point alone, with no nominal skew at all. That is more than a zero-logic transfer
has to give, as the next section shows.

Hold of a zero-logic transfer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In a zero-logic transfer the launch register's QN reaches the capture register's D through buffers
and inverters only. We call skew the late clock arrival at the capture register less the early
arrival at the launch register, less the pessimism of the part of the tree that they have in
common. The 5% early and late OCV then counts only below the point where their clocks part. At FF
the transfer holds while::

   skew <= 0.95 x clock to QN - hold time - 8 ps - 5 ps

The 8 ps are the hold uncertainty and the 5 ps the margin of the flow's hold repair. The cell
figures are read from the kit's FF Liberty of the scan flop SDFHx1 in LVT.

.. list-table::
   :header-rows: 1

   * - Term
     - Figure at FF
   * - clock to QN, clock slew 10 to 40 ps, load 0.72 to 1.44 fF
     - 28 to 37 ps, and 33.5 ps at 20 ps and 1.44 fF (34.3 rising, 32.6 falling)
   * - the same with the early derate, 0.95 x 33.5
     - 31.8 ps
   * - hold time of D or SI, slews 10 to 20 ps
     - 3 to 7 ps for a falling input, about 5 ps at 20 ps (negative for a rising input)
   * - hold uncertainty
     - 8 ps
   * - margin of the hold repair
     - 5 ps
   * - room for skew, 31.8 - 5 - 8 - 5
     - about 14 ps
   * - bound at the clock-tree stage
     - 8 ps

The buffer or inverter on the path is not counted, and its few picoseconds are margin. The
clock-tree stage holds every zero-logic transfer to 8 ps on placement parasitics. That keeps about
6 ps of the 14 for the difference between the placement estimate and the routed extraction of the
clock wires below that point.

An RVT launch flop would widen the room, as its clock to QN at FF is 41.7 ps in the same
conditions, 8 ps more than LVT. At SS, however, it is 85 ps against 63 ps, on every path that the
flop launches. RVT launch flops are not used, and the flops stay LVT as in 1.0.

Delay cells
~~~~~~~~~~~

The don't-use list of the 1.0 settings, like the platform's, has an entry ``*xp*`` that bars the
delay cells HB1xp67 to HB4xp67 along with the other cells of fractional drive. Hold repair in 1.0
can therefore only buffer, and a need of 30 ps takes a chain of two or three buffers, which is where
the 1,693 chained cells come from. One HB4xp67 gives about three times the delay of a BUFx2.

.. list-table::
   :header-rows: 1

   * - Cell
     - Area (um2)
     - Delay at FF (ps)
   * - BUFx2
     - 0.073
     - 12 to 17
   * - HB1xp67
     - 0.058
     - 15 to 22
   * - HB2xp67
     - 0.073
     - 21 to 31
   * - HB3xp67
     - 0.087
     - 28 to 40
   * - HB4xp67
     - 0.102
     - 35 to 49

Delays are those of the kit's LVT FF Liberty at input slews of 10 to 20 ps and loads of 1.44 to
2.88 fF (two to four D pins), rising and falling. The 1.2 settings free the four delay cells for
the repair on the global routes alone (``HOLD_CELLS`` in ``flow/1_2/route.mk``), and the 1.0
settings stay as they are. That repair mends setup in the same call, but its setup steps take no
delay cell: every delay cell of the routed block is a hold cell.

Clock groups
~~~~~~~~~~~~

Before the tree builder runs, ``flow/1_2/clock_groups.tcl`` builds the lowest two levels of the
tree itself. Registers joined by a zero-logic transfer (through buffers and inverters only) and
placed within 60 um of each other form a transfer group, as long as the group spans no more than
20 um along the spine. The transfer groups are packed along the spine by their mean x into leaf
groups of at most 64 registers and 24 um. Each leaf group gets one leaf driver, which clocks one
copy of each clock gate that has registers in the group, at most 8 registers a copy, and for the
ungated registers a buffer sized like a copy, so that they are clocked with the gated ones. The two registers of a grouped transfer then share the whole
tree down to the leaf driver, and their clocks part only in the gate copies and the wires below it.

A copy's cell is sized by its registers, ICGx1 for one or two, ICGx2 up to five and ICGx3 up to
eight, so that a copy with one register and one with eight clock them within a few picoseconds of
each other (the delay of an ICG at FF grows by about 1 ps a register). Registers in no transfer
group take gate copies of their own, in runs of at most 16 registers and 15 um along x (ICGx4 and
ICGx5 above eight), and the runs are packed along x into leaf groups of 16 copies. A copy is a clock
gate with the same enable and test enable as the gate that it copies, so function and scan are
unchanged, and sign-off's equivalence check proves it.

The tree builder then makes the trunk from a BUFx24 root down to the leaf driver inputs, and leaves
the nets below them as they are. The root becomes a BUFx12 once the macro branches leave its net
(Latency). Leaf drivers are sized by the pins that they drive (BUFx4 up to 8,
BUFx8 up to 16, BUFx12f above) and sit at the middle of their registers, stepped through four rows
6 um apart. Runs with BUFx12f everywhere and all of them in the spine's middle rows took the rails
3.7% down at sign-off. After the tree, the leaf drivers and gate copies are kept from
resizing, since the repairs otherwise sized them down for area and took the clock 45 ps later.

Pair skew
~~~~~~~~~

``scripts/pair_skew.tcl`` takes every zero-logic transfer with one buffer or inverter between the
launch QN and the capture D, and measures its skew at FF on placement parasitics as defined above.
The report gives the median, the 90th percentile and the worst skew, how many transfers lie under
each step up to 48 ps, and the worst transfers with the clock driver where they part. The
clock-tree stage runs it on the built tree before any hold repair, and stops when a transfer is
over the 8 ps bound, unless the sign-off pending list names the miss. On the 1.0 tree the report
fails (``make check-pair-skew-bad``).

Latency
~~~~~~~

The top balances its tree to the block's mean register clock arrival (Cedar-EMT integration notes,
Clock), so the latency of 1.2 is held to that of 1.1.

As first built, the tree came out 9 to 13 ps later than 1.1's (run 13), and most of the difference
sat on the clock pin's net. The top's driver model, a BUFx4, carries that net 104 um from the south
edge to the root, and every femtofarad on it delays the whole tree. The three far macro pairs tap
it too, because only there do their leads reach their windows. Four changes take load off that net
and the trunk. Each was judged on the global routes, and together they took the estimate there
from 318.4 and 195.5 ps to 310.9 and 184.9 ps at SS and FF (``runs/12_release_1_2.rst``, runs 14 to
16).

* The macro branches that the macro clock hook hangs on the root's net move to a BUFx12 of their
  own on the clock pin's net (``flow/1_2/macro_root.tcl``). The root then drives the trunk alone,
  and it becomes a BUFx12 as well.
* A branch cell on the clock pin's net is a BUFx4, whose 0.6 fF input is a quarter of a BUFx24's,
  whatever the size of the pair's other cells (Macro clock windows).
* A pair that needs more lead splits its leaf buffer before it climbs to the clock pin's net, so
  that its lead grows at no cost to that net (Macro clock windows).
* The trunk, the nets from the root down to the tree builder's last level, runs on M6 and M7
  (``flow/1_2/global_route.tcl``). The router had put most of it on M4, whose wires have about
  twice the resistance.

The tree has more wire than 1.1's, so it is relatively slower at FF. The BUFx12 root mends that
ratio: its smaller input makes FF slightly earlier and its weaker drive makes SS later, by -0.3
and +5.6 ps on the global routes.

The placement estimate reads the clock 30 to 60 ps early against the routed extraction, so the
root is padded after global routing, by ``flow/1_2/clock_latency.tcl``. It tries one or two cells
of six BUF sizes, HB1xp67 and HB2xp67 between the clock pin and every load of the clock pin, and
keeps the chain whose larger miss at SS and at FF is smallest, or none. The routed tree still came
out 2.3 to 4.7 ps later at SS and 2.4 to 4.1 ps later at FF than the global-route estimate in runs
13 to 15, so the pad aims 4.7 and 4.1 ps below 1.1's arrival. The smallest pad adds 5 ps at FF or
more, so the pad is a coarse step, and in run 16 none was needed. The pad delays the registers and
every macro branch alike, and the port budgets count from the mean register arrival, so it moves
no slack and no lead. Sign-off holds the mean register arrival within 5 ps of 1.1's at each corner
as goals.

.. list-table::
   :header-rows: 1

   * - Corner
     - 1.1 mean register arrival (ps)
     - 1.2 goal (ps)
   * - SS
     - 312.6
     - 307.6 to 317.6
   * - TT
     - 230.5
     - 225.5 to 235.5
   * - FF
     - 185.9
     - 180.9 to 190.9

Macro clock windows
~~~~~~~~~~~~~~~~~~~

The macro clock hook of 1.0 (Clocking) gives each pair its branch and sets its lead, the mean clock
arrival of its mouth registers less that of its macros. After it, ``flow/1_2/macro_windows.tcl``
measures each lead at SS and FF against a window. A larger lead gives the macro inputs more hold
slack and leaves the read data, which the macros launch that much earlier, less hold slack at the
capture registers, both one for one. The window's lower end is therefore the lead less the worst
hold slack at the pair's macro inputs, and its upper end is the lead plus the worst hold slack of
the read data at the capture registers.

A pair less than 10 ps inside its window at either corner tries the four sizes of its three branch
cells (BUFx8 to BUFx24), and then each net further up the tree, up to the clock pin's own net, and
keeps the first that brings it 10 ps inside. Before it climbs to the clock pin's net, the pair's
leaf buffer is split in two, one for each macro, and the sizes are tried again. Each leaf then
drives one 25 fF clock pin instead of two, which gave the far pairs about 8 ps more lead at FF on
the global routes. On the clock pin's net the branch cell stays a BUFx4 (Latency). The margin keeps the macro inputs clear of the hold
repair's own 5 ps margin once the tree is routed. Moving one branch loads the nets that others tap, so the pairs are visited
again until none moves. The hook stops with an error when a lead stays outside its window, and
``macro_windows.txt`` in the reports of the clock-tree stage gives the lead and window of each pair
at each corner.

Hold repair
~~~~~~~~~~~

The clock-tree stage repairs setup only. Hold is repaired once, on the global routes, whose clock
wires come nearer to the routed block than the placement estimate: a run that repaired hold at both
stages took 1,014 cells at the first and another 1,703 at the second, mostly at other ends. The
stage's don't-use list is given as names with HB1xp67 to HB4xp67 taken out, so that its repair
finds them, with the 5 ps margin of 1.0. The repair on the routed block keeps the 1.0 settings, with
the delay cells barred. Clocking the request registers early was rejected (Cedar-EMT design review,
Release 1.2, H1), and the request inputs are padded like any other end.

The repair does not always take one cell sized to the need, and often strings two or three HB1xp67.
After it, ``flow/1_2/hold_chains.tcl`` cuts each chain whose cells drive only the next one back to
its first cell, with the smallest delay cell whose delay at FF covers the chain's by 1 ps, and
leaves a chain that no single cell covers as it is. Cells off the critical paths are then sized
down for area (``repair_timing -recover_power``), and a last hold repair mends the ends that these
left short of the margin (``runs/12_release_1_2.rst``).

That repair also pads ends that meet its margin narrowly, by an allowance of its own that sign-off's
timing does not count, and a cell that it adds late can leave an earlier one on the same path with
little to do. On the global routes of run 11, 1,386 of the 2,670 hold cells could each go and
leave their ends 10 ps of hold at both corners. ``flow/1_2/hold_recovery.tcl`` therefore ends the
stage. It takes out each hold cell whose ends keep 10 ps of hold at SS and FF without it, the
roomiest first, with timing brought up to date after each removal. The 10 ps are the margin of the
repair on the routed block, which pads any end that the routed wires leave short of it. The step
comes last, because a hold repair after it put 699 cells back for its allowance in a trial.

Area recovery
~~~~~~~~~~~~~

The setup repairs before routing size cells for the setup that the placement and global-route
estimates give, and on the global routes of run 11 setup read 36 ps worse at SS than on the routed
extraction. After the detailed route, ``flow/1_2/area_recovery.tcl`` sizes the cells off the
critical paths down (``repair_timing -recover_power``) until setup is 10 ps, the routed repair's
margin, and then repairs slew and load on the extracted wires with a 5% margin, because no repair
after the hold repair on the global routes looks at them. In run 14 a delay cell in front of two
macro inputs drove them at 320.3 ps at SS, over the kit's 320 ps. The nets of the moved cells are
routed again, and the repair on the routed block then runs as in 1.0. The routed repair's own recovery round was tried first, and it undid itself, because it
changes the wires of more nets than its rounds allow.

Scan and routing
~~~~~~~~~~~~~~~~

The chains are stitched by location after placement, as in 1.0, and drawn again after the tree by
``flow/1_2/scan_branches.tcl``. It takes the flops leaf by leaf from west to east and cuts them into
16 chains of balanced length, so that a chain takes whole leaves and splits one only where its
length ends, and each chain keeps the last flop of its stitch, whose output reaches scan_out through
cells that may be shared with functional loads. Within a chain the leaves, and within a leaf the
gate copies, are walked from the latest clock at FF to the earliest, so that a hop between them is
captured no later than it is launched. The 32 counter flops of 1.1 are stitched with the others,
the chains stay balanced within one flop, and the floorplan check holds a spread of one for 1.2.
The chain order and lengths differ from 1.1's, and the integration notes state them.

Global routing keeps the layer rules of 1.0, with signals on M2 to M7 and clocks on M4 to M7, and
puts the clock trunk on M6 and M7 (Latency).

Targets and checks
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Bound
     - Held by
   * - ports, pins, pin order, outline
     - those of the routed 1.0 block
     - sign-off's frozen check
   * - placed cells, cell area
     - below 1.1's 61,607 cells and 11,248 um2
     - sign-off goals
   * - mean register clock arrival, SS, TT and FF
     - within 5 ps of 1.1's
     - sign-off goals
   * - skew of a zero-logic transfer at FF, before hold repair
     - at most 8 ps
     - pair-skew report at the clock-tree stage
   * - hold cells
     - at most 2,700, half of 1.0's
     - hold-cell report by group
   * - global route before detailed routing
     - no edge over its adjusted capacity
     - the global-route stage's own report
   * - macro clock leads, SS and FF
     - inside their windows
     - macro window hook
   * - scan chains
     - spread of one flop
     - floorplan check
   * - 1.0 and 1.1 build inputs
     - unchanged since release 1.1
     - ``make check-release-inputs``

The hold cells of 1.2 by group, its power by group against 1.1's, the overflow of its global route
and its slacks are given in the run record of 1.2 (``runs/12_release_1_2.rst``). Power is reported
at TT on the workload activity of a sign-off run by ``scripts/power_groups.tcl``
(``make report-power-groups``), in clock tree, flops, logic, hold cells and macros.

CI runs the 1.2 flow through detailed routing and ``make check-release-inputs``, which compares the
build inputs of 1.0 and 1.1 with their record (``scripts/release_inputs.py``) in a few seconds and
is seen to fail on a changed input (``make check-release-inputs-bad``). 1.0 and 1.1 are rebuilt
only in ``make signoff``.

Release 1.3: the block's share of the supply drop
-------------------------------------------------

Release 1.3 is the 1.2 design laid out again with a stronger grid where the current is drawn. The
RTL, synthesis, outline, pins, pin order, macro placement, M9 stripes and supply pins are those of
1.2, and so are the placement and the clock tree. It is a flow variant of its own
(``flow/1_3/``), and 1.0, 1.1 and 1.2 stay buildable and signed off, unchanged.

Budget
~~~~~~

The specification allows 3% of static drop per rail, 21 mV at 0.70 V, from the switch's bumps to
any cell. The block's drop adds to the top's, so the two are given fixed shares: the block takes at
most 2.4% (16.8 mV) from its M9 stripes down, and the top 0.6% (4.2 mV) from its bumps to every
point of the block's M9 stripes. The block's share is a sign-off goal of release 1.3.

Sign-off holds each M9 stripe at one voltage over its whole length. A stripe is 1.6 um wide and
207.6 um long at 0.401 ohm a square, which is 52 ohm end to end, and it draws about 21 mA
(Cedar-EMT integration notes, Supply). Fed only at its two ends, its middle would sag by
21 mA x 52 ohm / 8 = 137 mV, so the top must feed every stripe along its length, and its 4.2 mV
hold at every point of a stripe. While the block's figure is above 2.4%, the top gets 3% less the
block's signed-off drop on each rail instead.

The drop of 1.0 and 1.2
~~~~~~~~~~~~~~~~~~~~~~~

``scripts/ir_map.py`` (``make ir-map``) reads the IR check's per-pin voltages and per-segment
currents of a sign-off run and draws the drop over the die (``runs/images/ir_1_0.png``,
``ir_1_2.png`` and ``ir_1_3.png``). It rebuilds each node's drop from the segment currents and
resistances, which agrees with the voltage file to 0.003 mV, and splits the worst path of each
rail into the rails, the via stack from M2 to M5 and the straps of each layer.

.. list-table::
   :header-rows: 1

   * - Release, rail
     - Worst drop
     - Where
     - Rails
     - Vias M2 to M5
     - M5
     - M6
     - M7
     - M8
   * - 1.0, VDD
     - 17.70 mV
     - clock leaf buffer at (84.7, 104.5) um
     - 2.54
     - 0.93
     - 8.11
     - 1.10
     - 2.83
     - 1.47
   * - 1.0, VSS
     - 16.49 mV
     - clock leaf buffer at (84.1, 104.2) um
     - 1.94
     - 1.13
     - 3.35
     - 5.03
     - 3.01
     - 0.56
   * - 1.2, VDD
     - 20.62 mV
     - result register at (426.2, 113.1) um
     - 6.72
     - 0.47
     - 5.04
     - 2.14
     - 3.54
     - 1.84
   * - 1.2, VSS
     - 18.37 mV
     - gate copy beside ``clock_leaf_21`` at (71.6, 102.1) um
     - 2.38
     - 1.02
     - 2.62
     - 5.14
     - 5.26
     - 0.93

The table gives mV, and the vias above M5 take the rest (0.5 to 1.3 mV). Every worst point lies in
the spine rows. The worst macro-field node is 15.13 mV on VDD and 13.63 mV on VSS in 1.2 (15.11
and 13.61 in 1.0), below 16.8 mV on both rails, so the macro grid stays as it is.

1.2's VDD rose at the east edge. The result registers, their output buffers, the leaf driver
``clock_leaf_179`` (BUFx8) and the eight buffers of the ungated result registers (BUFx6f) sit east
of the last M9 stripe (x 418.4 um) and of the last M7 pair (x 412 to 414 um). Their current came
over up to 14 um of M6 and, past the last M5 strap, along the rails, which took a third of the drop.
1.2's VSS rose west of the clock root, where the probe records' leaf drivers and gate copies sit,
and the M6 and M7 segments there, 21.6 um between crossings, took 10.4 mV.

Grid
~~~~

Each addition copies a strap of the same rail to where the map asks for it, with its vias to the
layers above and below (``flow/1_3/grid.tcl``).

* Six M8 straps, a VDD and a VSS strap 10.8 um north of each of the three pairs that cross the
  spine and its edges. M8 carries no signals, so they take no track. They halve the M7 segments
  that feed the spine rows, from 21.6 to 10.8 um, and a segment's sag goes with the square of its
  length.
* One M7 pair beyond the last M9 stripe, 10.6 um east of the last M7 pair (x 422.7 to 424.4 um),
  which cuts the M6 run to the east edge cells from 14 um to 3 um.
* Two M7 pairs over the spine only (y 78.8 to 126.8 um), 10 and 9 um east of the M7 pairs at x 45
  and 67 um. They cut the M6 segments west of the root from 21.6 um to 10 to 12.6 um.

A strap on M7 takes 11 M7 tracks in each gcell column that it crosses. It is to be drawn only
where 1.2's global route leaves the tracks spare across its gcells and two gcells on each side, and
never in the gcells of 1.2's overflowed edges (x 199.5, 221.2 and 279.9 um). ``make
strap-tracks-1.3`` (``scripts/strap_tracks.py``) counts this on 1.2's route guides. The offsets of
the spine pairs came from a scan of 3 to 18 um east of each M7 pair, which took those pairs
0.216 um west of where they are. Counted at their true places, the east pair leaves 5 and 11 tracks
spare, the pair 10 um east of x 45 um 1 and 3, and the pair 9 um east of x 67 um 0 and -2, so that
one misses the rule by 2 tracks at y 88.6 um and is listed in ``signoff/pending``. At the true
places, only 10.5 um east of x 67 um leaves spare tracks there (3 and 2), and no offset does east of
x 88 um, which therefore gets no strap. The global route of 1.3 has no overflowed edge at any added
strap. All added M7 straps take 0.48% of the die's M7 track length.

The straps are joined after the clock tree, in the global-route stage's first hook. The placer
reads the grid: built with the additions at the floorplan, two runs placed the design anew, one
missing setup by 110 ps after routing and the other stopping at the macro window hook (run record
of 1.3, attempts 1 and 2). Added before the global route, the placement and the clock tree stay
those of 1.2 byte for byte, and the global route sees every strap.

The layout tool's static IR analysis (``make ir-estimate-1.3``, ``scripts/ir_estimate.tcl``)
judged each step before routing. Fed as sign-off feeds the grid and with the cell powers of the
1.2 sign-off run, it agrees with sign-off within -0.3 to +1.8 mV on every standard cell of 1.0 and
1.2 (+0.1 mV on average, +0.9 and +1.6 mV at 1.2's worst points). It reads the macros 2 to 7 mV
high, so the macro field is judged by sign-off alone. On the routed 1.2 cells it gave:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD, spine worst (estimate)
     - VSS, spine worst (estimate)
   * - 1.2
     - 21.5 mV, east edge
     - 20.0 mV, x 71.5 um
   * - with the M8 straps
     - 18.2 mV, east edge
     - 16.8 mV, x 71.5 um
   * - and the east M7 pair
     - 17.0 mV, x 40 to 80 um
     - 16.8 mV, x 71.5 um
   * - and the two spine M7 pairs (1.3)
     - 14.3 mV, x 80 to 120 um
     - 13.1 mV, x 40 to 80 um

Current of the clock cells
~~~~~~~~~~~~~~~~~~~~~~~~~~

Between two M5 straps, 5.4 um apart, a cell's current runs along the M1 and M2 rails to the nearer
via stack. The M2 rail is 18 nm wide at 0.832 ohm a square, 46 ohm/um. A rail piece beside a via
that carries I gathers it from cells along up to 2.7 um, so it drops about I x 46 ohm/um x 2.7 um
/ 2, 3.1 mV at 50 uA. The spine's via stacks lie at most 10.8 mV down on VDD and 10.0 mV on VSS
with the 1.3 grid (run 4), so 50 uA on a rail piece keeps a cell near 14 mV, and 50 uA is the
bound. The largest rail piece carries 35.1 uA in 1.0, 48.4 uA in 1.2 and 45.8 uA in 1.3, beside the
BUFx12f macro branches at x 102 um, where 1.3's worst spine cell is at 13.25 mV
(``make check-rail-current-1.3``, ``scripts/rail_current.py``).
1.2's leaf drivers, gate copies and free buffers are sized by the loads they drive
(``flow/1_2/cts.mk``) and stepped through four rows, so 1.3 keeps them where and as they are.

Latency and macro windows
~~~~~~~~~~~~~~~~~~~~~~~~~

The M7 straps change the global route of many nets, clock nets among them, and the register clock
arrival came out 3.9 ps later at SS on the global routes than 1.2's, with no pad, and 314.6, 233.2
and 188.2 ps at SS, TT and FF on the routed block. That is inside 1.1's band of 5 ps.

The macro window hook of 1.2 reads the leads on placement parasitics, and 1.3's routed leads at FF
are 3.5 to 14.4 ps shorter at 14 pairs and 1.7 to 10.2 ps longer at four (run record of 1.3). 1.3
keeps 1.2's hook and tree, because any change there re-places and re-routes the block, whose
latency band and windows took 1.2 sixteen runs to close, and the hold repair pads the macro inputs
of the short pairs (591 cells).

Targets and checks
~~~~~~~~~~~~~~~~~~

Every locked limit holds as in 1.2. ``signoff/cedar_emt_1_3.toml`` carries 1.2's goals (placed cells,
cell area, arrival band) and adds at most 2.4 on sign-off's ``ir_drop_pct``. The pair-skew bound
and a global route with no overflow stay targets and stay in ``signoff/pending`` while missed.
``make checks-1.3`` runs the project's own checks on the routed block, as for 1.2, with the drop
map, the rail current bound, the strap tracks and the stripe currents of the integration notes.

CI runs the 1.3 flow through detailed routing, and ``make check-release-inputs`` compares the build
inputs of 1.0, 1.1 and 1.2 with their records in a few seconds, seen to fail on a changed 1.0 input
and on a changed 1.2 input (``make check-release-inputs-bad``). 1.0, 1.1 and 1.2 are rebuilt only
in ``make signoff``.

Release 1.4: a 1.5 GHz grade
----------------------------

Release 1.4 is the 1.3 block at 1.5 GHz (666.6 ps), for switches whose ingress pipelines run at
that clock, which gives 1.5 G lookups/s. The function is 1.1's, and the latency in cycles, the
outline, pins, pin order, macros and macro placement are those of 1.3, so one top floorplan takes
either grade. It has its own synthesis, placement, tree and route (``flow/1_4/``), and its limits are
the grade's own (``signoff/cedar_emt_1500mhz.limits.toml``). 1.0 to 1.3 stay as they are.

Budget at 666.6 ps
~~~~~~~~~~~~~~~~~~

The uncertainty, the derates and the port budgets in absolute time stay those of 1.35 GHz, because
the key builder's launch and the channel to the action stage do not get faster with the clock.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.35 GHz
     - 1.5 GHz
   * - logic and wire per stage, (period - 22 - 28 - 10) / 1.05 - 85
     - about 560 ps
     - about 493 ps
   * - request input register, period - 300 - 22, less the flop's setup
     - 419 ps
     - 345 ps
   * - result register clock to output and the wire to the pin, period - 330 - 22
     - 389 ps
     - 315 ps
   * - ``rst_n`` to the request valid, result and status registers, 0.6 x period - 22
     - 422 ps
     - 378 ps
   * - macro read, 240 ps with the derate, the return wire and the capture setup
     - fits
     - fits, about 100 ps to spare
   * - each far bank group's access path, a chain of one-cycle paths
     - the stage budget
     - the stage budget; 1.3 had +45 to +80 ps at the four worst groups, 74 ps less is -29 to
       +6 ps

``rst_n`` keeps 40% of the period as input delay, as every control port does, so its paths lose
0.6 x 74.1 = 44.5 ps with the clock. It can't be registered, because reset must clear the counters
in its first cycle and a request in the first cycle after reset must be served.

Paths at 666.6 ps
~~~~~~~~~~~~~~~~~

The 1.1 sources synthesized at 666.6 ps give 48,311 cells, 25 more than at 740.7 ps. Placed on
1.3's floorplan with ideal clocks, the block fails setup at SS at 154 ends, all on ``rst_n``
(``scripts/timing_ends.tcl`` on ``3_place.odb``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Ends
     - Worst at placement
     - How it closed
   * - reset into the ECC counters (1.1)
     - ``u_status``
     - 26
     - -48.5 ps
     - cells
   * - reset into the result registers, edge 28
     - ``u_result``
     - 128
     - -33.1 ps
     - cells

Every other stage meets with ideal clocks. Once the tree is built, the tree stage's setup repair
starts from 1,310 failing ends, the worst the registered reset into 2,049 clock-gate copies at
-1,096 ps, a net that has no buffers until that repair, and ends at +28.7 ps on placement
parasitics. The repair gave ``rst_n`` a branch of its own, an SLVT input
buffer and a chain of SLVT inverters ahead of the result registers' reset gate, apart from the
registered reset's tree. No stage needed RTL work, so release 1.4 has no RTL patch of its own, and
its sources are the 1.1 sources that ``eco/`` patches.

On the routed release block, every unit closes by cell choice at 1.5 GHz. Its worst setup slack
at SS on sign-off's extraction (``make timing-ends-1.4`` with a limit of 200 ps):

.. list-table::
   :header-rows: 1

   * - Unit
     - Edges
     - Worst setup at SS
   * - ``u_request``, input registers, decode, staging
     - 0 to 2
     - +52.3 ps
   * - ``u_hash``
     - 1 to 2
     - +129.1 ps
   * - ``u_fanout``, stage A
     - 3
     - +41.1 ps
   * - pair mouths, read-data capture (north and south 7 and 8, the worst)
     - 4 to 6
     - +68.4 to +74.2 ps
   * - ``way_return``, half stages and compare registers
     - 7 to 8
     - +49.0 ps
   * - ``u_probe``, syndromes, correction, compare, hit select
     - 8 to 11
     - +25.1 ps
   * - ``u_overflow_return``
     - 14 to 15
     - +103.8 ps
   * - ``u_reorder``
     - 11 to 27
     - +30.9 ps
   * - ``u_result`` and ``u_status``, with ``rst_n``
     - 28
     - +45.8 ps

The bank groups close by cell choice as well. On the routed release block at 1.5 GHz the far groups
read +71 ps (north 7 and 8), +69 ps (south 7 and 8), +104 ps (south 5 and 6) and +121 ps (south 0
and 1) at SS on sign-off's extraction, where the budget above foretold -29 to +6 ps from 1.3's
slacks. The synthesis and repairs at 666.6 ps size the paths into the mouth registers for the
shorter period, which 1.3's, sized for 740.7 ps, were not. The worst setup paths of the block are
now in the probe and the reorder buffer (+25.1 to +32.1 ps at SS), none on the fan-out or the
return.

Grid
~~~~

The grid additions are chosen on 1.4's own route, never on 1.2's. ``make grt-1.4-trial`` routes
1.4's placement and tree globally on the floorplan's grid alone, in a flow variant of its own, and
``make strap-tracks-1.4`` counts on that route the tracks that each added strap takes on M2 to M7,
against the spare capacity across its gcells and two on each side, and keeps every strap clear of
the route's overflowed gcells. The additions (``flow/1_4/grid.tcl``) join the grid before the global
route, so that the placement and tree stay those of the trial.

* The six M8 straps of 1.3 over the spine. M8 carries no signals.
* The M7 pair of 1.3 beyond the last M9 stripe, 10.6 um east of the last pair.
* Two M7 pairs over the spine only, 11 um east of the pairs at x 45 and 67 um, close to the middle
  of each gap. A scan of 3 to 18 um on the trial route gave spare tracks at 11 um for both, and no
  offset east of x 88 um.
* M6 copies, 5.4 um away, of the straps at y 33.4 and 44.2 um over the south row and 152.2 and
  163.0 um over the north row. The returns of the far groups take the M6 tracks over the rows near
  the spine and round x 195 and 300 um, and these are the only copies that leave M6 tracks spare
  along the whole row. 1.3's worst point was a macro with 6.7 mV of 14.8 mV in M6.

The macro field took 14.77 mV at 3 mW per macro in 1.3, which would be about 16.4 mV at 3.34 mW.
With the additions the worst point is 13.78 mV on VDD and 12.88 mV on VSS, both still at a macro,
and the far groups keep +69 ps and more. Every added strap leaves 4 to 20 tracks spare on the
trial route that ``make`` rebuilds.

Clock and hold
~~~~~~~~~~~~~~

1.4 keeps the tree structure of 1.2 and its hooks: clock groups, leaf drivers and gate copies, the
root padded toward 1.1's mean register arrival, the macro branches brought inside their windows on
placement parasitics, scan chains by clock branch. The routed arrival is 316.2, 235.3 and 190.4 ps
at SS, TT and FF, inside 1.1's band of 5 ps at each corner but near its top: the tree of 1.4 came
out later than the pad's aim on the global routes (315.1 against 307.9 ps at SS), and a pad can only
delay.

The window hook of 1.2 reads placement parasitics. In 1.4 the leads and windows of every pair are
read again at the end of the global-route stage, on the wires that detailed routing starts from
(``flow/1_4/macro_windows.tcl``, report ``macro_windows_grt.txt``), and the run record sets them
against the routed leads. Moving the branches on the global routes was tried twice: after the
stage's hold repair (run 3) and ahead of it (run 4). Run 4 took the hold cells from 1,889 to 1,655
and the macro-input ones from 1,075 to 830, but to bring the leads in it hung five branches on the
clock pin's and the root's nets, which took the registers' clock 5.3 to 5.6 ps past 1.1's band at
every corner. The release therefore reads the windows there and changes nothing, and the hold repair
pads the short leads.

The routed block's area recovery sizes cells down on the routed extraction itself
(``tools/README.rst``). The hook of 1.2 read placement estimates there, which was the cause of 1.3's
run 5 (run record of 1.3, Run 5 rebuilt).

Targets and checks
~~~~~~~~~~~~~~~~~~

Every limit of the 1.5 GHz file holds, with setup and hold met in both modes at every corner.
``signoff/cedar_emt_1_4.toml`` includes that file, holds ports, pins, pin order and outline
against the routed 1.0 database, carries 1.1's arrival band as goals, and clocks every bench at
666.6 ps (``design_1_4.json``). At most 2,700 hold cells, the pair-skew bound and a global route
with no overflow are targets, listed in ``signoff/pending`` while missed. ``make checks-1.4`` runs
the project's own checks on the routed block as for 1.3, at 1.5 GHz: floorplan, SLVT share,
bank-group table, clock report with macro leads, pair skew, scan shift through all 16 chains,
equivalence of the routed netlist with the 1.4 sources, hold cells and power by group, the drop
map, the rail current bound, the strap tracks on the trial route, the worst paths and the stripe
currents of the integration notes. The four-state run (``make xcheck-1.4``) takes the 1.4 sources;
its bench is zero-delay and keeps its clock of 740.7 ps, because it is an input of 1.2 and 1.3.

CI runs the function checks (lock, design, bench at 1.5 GHz, coverage, mutants, the four-state
run) and the flow through detailed routing on 1.4 only, with the checks of the placed and routed
block and sign-off's constraint, grid, routing and slack checks. ``make check-release-inputs``
compares the build inputs of 1.0 to 1.3 with their records in a few seconds, seen to fail on a
changed 1.0, 1.2 and 1.3 input (``make check-release-inputs-bad``). The function checks of 1.0
and 1.1 and the rebuilds of 1.0 to 1.3 run in ``make signoff`` only.
