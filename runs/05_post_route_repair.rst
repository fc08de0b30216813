Net names and repair after the detailed route
=============================================

Run: ``make final`` at commit 6850338, 8 threads, then ``signoff run --only
slack,electrical,clocks``.

The first routed block met setup by only 1.8 ps and missed hold by 10.6 ps at SS and 6.0 ps at FF,
with one slew of 328.8 ps against 320 ps. Part of the cause was our own naming. The scan-enable and
macro-clock hooks gave each net the name of its buffer, so sign-off's SPEF nodes read as pins and
over 1,000 nets lost their wires in its timing:

.. code-block:: text

   [WARNING STA-1652] .../parasitics/SS.spef line 298203, pin macro_clock_north_0_branch:24 not found.

The nets now have names of their own, and a repair step after the detailed route sizes and buffers
on the extracted wires with 10 ps of setup and hold margin, which covers the gap between the
flow's extraction and sign-off's.

.. list-table::
   :header-rows: 1

   * - Figure
     - First routed block
     - Now
   * - sign-off setup, SS
     - +1.8 ps
     - +30.3 ps
   * - sign-off hold, SS / FF
     - -10.6 / -6.0 ps
     - +21.6 / +8.7 ps
   * - slew misses
     - 1
     - 0
   * - clock latency, skew, port skew
     - pass
     - 309 ps, 49.7 ps, 23.6 ps
   * - cells without fill and taps
     - not counted
     - 68,910, of which 12,309 hold buffers
   * - router markers
     - 0
     - 0

The hold buffers are a sixth of the cells. About 60% of them serve scan-in hops between flops on
different clock-gate branches, because the chains are stitched before the tree exists; stitching
again by clock leaf after the tree would save most of them. The global route still ends 48 tracks
over the adjusted capacity, with free tracks on every such edge, and detailed routing is clean.
Not run: the whole sign-off (DRC, LVS, power, IR drop, gate-level simulation).
