Cedar-EMT interface
===================

Cedar-EMT takes one 128-bit request beat per cycle from the key builder and gives one 128-bit result
beat to the action stage exactly 28 cycles later. There is no backpressure in either direction. This
document gives everything that can be seen at the ports, so that the block can be verified from it.
The sizing parameter ``SLOTS`` (slots per bucket, 4 or 2) changes some widths, and both values are
given where they differ.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - 1.35 GHz (740.7 ps) in functional mode, or 1.5 GHz (666.6 ps) in the 1.4 grade, 100 MHz in
       scan shift
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``req_valid``
     - in
     - 1
     - a request beat is present
   * - ``req_data``
     - in
     - 128
     - request beat
   * - ``res_valid``
     - out
     - 1
     - a result beat is present
   * - ``res_data``
     - out
     - 128
     - result beat, all zero while ``res_valid`` is low
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, low in functional mode
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs, low until the chains are stitched

All inputs are sampled on the rising edge of ``clk`` and all outputs change just after it.
``clk`` may run at any longer period and may stop in either phase.

Release 1.4 is the same block in a 1.5 GHz grade, and nothing at the ports changed. The ports,
their widths and pin order, the latency of 28 cycles, the edges of every access to the macros
(way accesses at edge 5, overflow accesses at edge 13, read data at the compare by edge 10), the
reset rules are those of release 1.1 and the scan chains those of release 1.2, in both grades,
and everything below holds for both. Only the clock period differs.

Timing of a beat
----------------

A request is captured at the rising edge at which ``req_valid`` is high and ``rst_n`` is high. Call
that edge 0. Its result is loaded into the output registers at edge 28, so ``res_valid`` is high and
``res_data`` holds the result from just after edge 28 until just after edge 29. A testbench that
samples the outputs at each rising edge sees the result at edge 29. For example, requests driven
before edges 100, 101 and 103 are seen as results at edges 129, 130 and 132, with ``res_valid`` low
at edge 131.

Every captured beat, configuration beats and malformed beats included, gives exactly one result, and
a cycle without a captured beat gives none. Results therefore leave in capture order. The latency is
the same whether or not a lookup was reissued to the overflow table.

Tables and entries
------------------

The block holds three tables. A bucket is one row of one bank group and holds ``SLOTS`` slots. Slot
``s`` of a bucket is one 128-bit word of macro ``s`` of its bank group.

.. list-table::
   :header-rows: 1

   * - Table
     - Code
     - Buckets (SLOTS = 4 / 2)
     - Index bits (4 / 2)
     - Entries
   * - way 0
     - 0
     - 1,024 / 2,048
     - 10 / 11
     - 4,096
   * - way 1
     - 1
     - 1,024 / 2,048
     - 10 / 11
     - 4,096
   * - overflow
     - 2
     - 256 / 512
     - 8 / 9
     - 1,024

Bucket ``b`` lies in bank group ``b >> 8`` at row ``b & 255``. Table code 3 names no table.

A slot word has this layout.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [103:0]
     - key (IPv4 5-tuple)
   * - [117:104]
     - result index
   * - [118]
     - valid
   * - [119]
     - overflow hint
   * - [127:120]
     - SEC-DED check bits

Check bits
~~~~~~~~~~

The check code is an extended Hamming code over the 120 data bits ``d[119:0]`` (word bits [119:0]).
Number the positions of a 127-bit Hamming codeword from 1 to 127. The positions that are powers of
two (1, 2, 4, ..., 64) hold the check bits ``c[0]`` to ``c[6]``, and the other 120 positions hold
the data bits in increasing order, so ``d[0]`` is at position 3, ``d[1]`` at 5, ``d[2]`` at 6,
``d[3]`` at 7, ``d[4]`` at 9 and ``d[119]`` at 127. Check bit ``c[k]`` is the XOR of the data bits
whose position has bit ``k`` set. ``c[7]`` is the XOR of all 120 data bits and ``c[6:0]``, so the
whole 128-bit word has even parity. Word bits [126:120] hold ``c[6:0]`` and bit [127] holds ``c[7]``.
The all-zero word is a valid codeword.

On a read the syndrome ``s[6:0]`` is the stored ``c[6:0]`` XOR the check bits recomputed from the
stored data, and ``p`` is the XOR of all 128 stored bits.

.. list-table::
   :header-rows: 1

   * - Syndrome
     - Parity ``p``
     - Outcome
   * - 0
     - 0
     - clean
   * - any
     - 1
     - single error, corrected: at position ``s``, or in ``c[7]`` when ``s`` is 0
   * - not 0
     - 0
     - uncorrectable (double error)

A corrected error is reported in the result and is not written back. Three or more errors may be
miscorrected, which the code does not guard against.

Hashes
------

Each request key is hashed three ways with a Toeplitz hash, one seed register per hash. Hash 0 gives
the way 0 bucket, hash 1 the way 1 bucket and hash 2 the overflow bucket. For a hash of ``m`` output
bits the seed has ``W = 104 + m - 1`` bits, and output bit ``j`` is

``h[j] = XOR over i = 0..103 of (key[i] AND seed[i + j])``

.. list-table::
   :header-rows: 1

   * - Hash
     - Output bits m (SLOTS = 4 / 2)
     - Seed bits W (4 / 2)
     - Default seed, its low W bits
   * - 0, way 0
     - 10 / 11
     - 113 / 114
     - ``0x6d5a56da255b0ec24167253d43a38fb0``
   * - 1, way 1
     - 10 / 11
     - 113 / 114
     - ``0xd0ca2bcbae7b30b477cb2da38030f20c``
   * - 2, overflow
     - 8 / 9
     - 111 / 112
     - ``0x6a42b73bbeac01fa9e3779b97f4a7c15``

Seeds take their defaults while reset is held. The bucket of a table is its hash output, used whole.

Request beat
------------

``req_data[127:124]`` holds the opcode. The fields of each kind are below, and every bit that is not
listed is ignored.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Fields
   * - 1
     - LOOKUP
     - [103:0] key
   * - 2
     - WRITE_HEAD
     - [123:122] table, [121:110] bucket, [109:108] slot, [15] hint, [14] valid, [13:0] result index
   * - 3
     - WRITE_KEY
     - [103:0] key
   * - 4
     - READ
     - [123:122] table, [121:110] bucket, [109:108] slot
   * - 5
     - SEED
     - [123:122] hash select, [113:0] seed (its low W bits are used)
   * - 6
     - STATUS
     - none (release 1.1; release 1.0 gives error 1)
   * - 0, 7 to 15
     - none
     - error 1

Result beat
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - [127:124]
     - op
     - the request's opcode field, unknown ones included
   * - [123]
     - error
     - the beat was malformed and changed no table or seed
   * - [122]
     - discarded
     - WRITE_HEAD only: a staged head was dropped by this beat
   * - [121]
     - uncorrectable
     - LOOKUP and READ: some slot read had an uncorrectable error
   * - [120]
     - corrected
     - LOOKUP and READ: some slot read had a corrected single error
   * - [119:0]
     - payload
     - by kind, below

The payload of each kind is below. Every payload bit that is not listed is 0.

.. list-table::
   :header-rows: 1

   * - Kind
     - Payload
   * - error
     - [3:0] error code
   * - LOOKUP
     - [119] hit, [118] reissued, [117:116] table, [115:104] bucket, [103:102] slot, [13:0] result
       index. On a miss only the reissued bit can be set.
   * - WRITE_HEAD
     - none
   * - WRITE_KEY
     - [117:116] table, [115:104] bucket, [103:102] slot of the entry written
   * - READ
     - [119:0] the slot's data bits, corrected. With an uncorrectable error they are the stored bits.
   * - SEED
     - [117:116] hash select
   * - STATUS
     - [31:16] uncorrectable count, [15:0] corrected count (see ECC event counts)

Errors
~~~~~~

A malformed beat gives an error result and changes no table, seed or staged head, with the one
exception that a WRITE_HEAD always drops a staged head. A malformed WRITE_HEAD that drops one sets
the discarded bit as well as the error bit. The checks are made in the order below and
the first that fails gives the code.

.. list-table::
   :header-rows: 1

   * - Code
     - Cause
     - Kinds
   * - 1
     - unknown opcode
     - any
   * - 2
     - nothing staged
     - WRITE_KEY
   * - 3
     - table code 3
     - WRITE_HEAD, READ
   * - 4
     - bucket at or beyond the table's number of buckets
     - WRITE_HEAD, READ
   * - 5
     - slot at or above ``SLOTS``
     - WRITE_HEAD, READ
   * - 6
     - hash select 3
     - SEED

Lookup
------

A LOOKUP reads bucket ``h0`` of way 0 and bucket ``h1`` of way 1 and corrects all ``2 x SLOTS``
slots. A slot matches when its corrected valid bit is set, its corrected key equals the request key,
and it had no uncorrectable error. The first match in the order way 0 slot 0, way 0 slot 1, and so
on, then way 1 slot 0 and up, is the hit, and the result gives its table, bucket, slot and corrected
result index.

When no slot matches and any of the ``2 x SLOTS`` slots has its corrected hint bit set, or has an
uncorrectable error, the lookup is reissued once to the overflow table at bucket ``h2``. The hint
counts whether or not the slot is valid. There the ``SLOTS`` slots are corrected and compared the
same way, lowest slot first, and a match is the hit. The reissued bit is set on every reissued
lookup, hit or miss. The corrected and uncorrectable bits cover every slot read by the lookup in
both passes.

Configuration
-------------

Entries are written in two beats. WRITE_HEAD stages the location, result index, valid and hint bits,
and the next WRITE_KEY writes the staged entry with the given key and fresh check bits into the
addressed slot, then clears the stage. Other beats may come between the two. Every WRITE_HEAD drops
a staged head first, and sets the discarded bit when there was one. A WRITE_HEAD that is malformed
therefore leaves nothing staged, and a WRITE_KEY after it gets error 2. A write with the valid bit
clear deletes the entry. The control plane does insertion and cuckoo moves as sequences of these
writes.

READ reads only the addressed slot and returns its corrected data bits, and its corrected and
uncorrectable bits cover that slot alone. SEED replaces one seed register, and every request
captured after the SEED beat is hashed with the new seed. Entries stay where the old seed put them,
so the control plane rewrites the table after a seed change.

Ordering
~~~~~~~~

Requests take effect in capture order. Each table access of a request is made at a fixed edge after
its capture, reads and writes alike, so two requests never meet on one macro in one cycle.

.. list-table::
   :header-rows: 1

   * - Requests, in capture order
     - Outcome
   * - WRITE_KEY to a bucket, then LOOKUP or READ of it, even in the next cycle
     - the lookup or read sees the new entry
   * - LOOKUP or READ of a bucket, then WRITE_KEY to it in the next cycle
     - the lookup or read sees the old entry
   * - WRITE_KEY to the overflow table, then a LOOKUP that is reissued there
     - the reissued lookup sees the new entry
   * - LOOKUP that is reissued, then WRITE_KEY to the overflow table
     - the reissued lookup sees the old entry
   * - SEED, then LOOKUP
     - the lookup is hashed with the new seed
   * - LOOKUP, then SEED in the next cycle
     - the lookup is hashed with the old seed
   * - WRITE_HEAD, WRITE_HEAD, WRITE_KEY, WRITE_KEY
     - the second head is written by the first WRITE_KEY, and its acknowledgement sets discarded; the
       second WRITE_KEY gets error 2
   * - WRITE_HEAD (malformed), WRITE_KEY
     - the WRITE_KEY gets error 2, and any older staged head is gone
   * - a move of an entry between ways while lookups of its key run
     - a lookup captured between the two writes of the move sees the entry in both places or in
       neither, as the control plane ordered them
   * - a LOOKUP or READ whose result has the corrected or uncorrectable bit, then STATUS in the next
       cycle
     - the STATUS result counts it
   * - STATUS, then a LOOKUP or READ with an ECC event in the next cycle
     - the event is counted by the following STATUS result, not this one
   * - STATUS, STATUS in the next cycle
     - the second result carries zero counts
   * - STATUS, then STATUS some cycles later
     - the second result counts only the events of the results captured between the two

ECC event counts
----------------

Release 1.1 counts ECC events, so that the control plane can tell when to scrub without watching
every result. Two 16-bit counters sit at the result registers. The corrected count goes up by one
for every result that leaves with its corrected bit [120] set, and the uncorrectable count for every
result that leaves with its uncorrectable bit [121] set. A LOOKUP result with both bits set adds one
to each. A result leaves when it is loaded into the output registers with ``res_valid`` high, so a
result that a reset drops is never counted. Each counter stops at 65,535 and holds there.

A STATUS beat (opcode 6) changes no table, seed or staged head, and every request bit other than the
opcode is ignored. Its result has op 6, the error, discarded, uncorrectable and corrected bits
clear, the corrected count in payload [15:0], the uncorrectable count in payload [31:16], and
payload bits [119:32] zero. The counts are those of every result with the corrected or uncorrectable
bit that left before the STATUS result, back to the previous STATUS result or to the end of reset.
Both counters are cleared at the edge at which the STATUS result leaves, so each event is reported
in exactly one STATUS result. A STATUS result is never itself an event. Reset clears both counters,
and a STATUS beat captured in the first cycle after reset returns zero counts.

For example, a READ with a corrected error captured at edge 100, a LOOKUP that hits with an
uncorrectable error in another slot at edge 101, and STATUS beats at edges 102 and 103 give results
at edges 128 to 131. The first STATUS result carries corrected 1 and uncorrectable 1, and the second
carries zero counts.

Latency stays 28 cycles for every kind. Release 1.0 has no counters and treats opcode 6 as unknown,
so its result is op 6 with error 1 and error code 1 in the payload, and the beat changes nothing.
Opcodes 0 and 7 to 15 give error 1 in both releases.

Reset
-----

Reset is synchronous, active low, and must be held for at least 300 cycles. While ``rst_n`` is low
no request is captured and ``res_valid`` and ``res_data`` stay low. Reset clears the write stage and
the ECC event counters, returns every seed to its default, and writes the all-zero word to every row
of every macro, so every entry is invalid and clean afterwards. A result whose edge 28 falls at or
after the first edge with ``rst_n`` low never appears, and results that left before it are not
affected. For example, with ``rst_n`` first sampled low at edge
1,000, the request captured at edge 971 gives its result (loaded at edge 999) and the one captured at
972 gives none.
The first edge at which ``rst_n`` is high captures a request normally, and that request sees the
cleared tables and the default seeds.

A reset shorter than 300 cycles leaves some rows uncleared. The block is reset after scan shift and
before functional traffic.

Scan
----

In scan shift ``scan_en`` is high and ``clk`` runs at 100 MHz. Every flop is on one of 16 chains,
from ``scan_in[k]`` to ``scan_out[k]``. In release 1.0 the chains are balanced to within one flop.
Release 1.1 adds its 32 counter flops to chains 13 to 15 (10, 10 and 12), which reach the east end,
so those chains are up to 12 flops longer than the others. From release 1.2 on, the chains take
their flops by clock branch, and chains 0 to 8 have 1,194 flops and chains 9 to 15 have 1,193. A bit
shifted in appears at ``scan_out`` after the chain's length in cycles. Each scan flop passes the
shifted bit on inverted, so the n-th flop along a chain holds the bit inverted n times. A chain of
odd length ends in an inverter, so every bit leaves ``scan_out`` as it entered. The chains' lengths
and order are given with the netlist. From the start of scan shift until the reset that follows it
ends, ``res_valid`` and ``res_data`` are undefined, and the top must ignore them.
