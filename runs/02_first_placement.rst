First placement on the planned floorplan
========================================

Run: ``make place`` at commit 00a5028, 8 threads, 46 s wall, 0.9 GB peak.

The outline is the macro row width by two macro rows and the spine. The row width is 426.978 um on
the 0.054 um site grid. With 9,950 um2 of standard cells, scan flops and taps, 62% needs a spine of
37.6 um, so the die is about 207.6 um tall. The height must be a whole number of rows and an odd
multiple of 24 nm, or the mirrored north row lands off the M4 pin tracks. 772 rows give
426.978 x 208.44 um (2.05 to 1), with a 38.44 um spine at 60.6% starting utilization.

Placed timing at SS, with scan flops, clock gates, 5% OCV and 22 ps of uncertainty and ideal
clocks:

.. code-block:: text

   WNS 40.0 ps
   TNS 0.0 ps
   endpoints failing 0
   u_probe    40.0  u_probe.way_slot[3].u_decoder.syndrome[6] -> u_probe.read_data[69]
   u_result   81.3  rst_n -> u_result.res_data[112]
   u_request 114.7  rst_n -> u_request.capture_valid

The worst path of each unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Slack (ps)
   * - u_probe (syndrome to READ data)
     - 40.0
   * - u_result (rst_n to res_data)
     - 81.3
   * - u_request
     - 114.7
   * - u_reorder
     - 121.6
   * - u_fanout
     - 136.2
   * - way_return
     - 201.2
   * - north row pairs
     - 219.9
   * - south row pairs
     - 220.8
   * - u_hash
     - 254.3
   * - top-level cells
     - 279.2
   * - u_overflow_return
     - 349.9

Hold was +10.6 ps before the tree. SLVT was 1.1% of the placed cells.

A trial global route on this placement, outside the flow, overflowed by 4,727 tracks, all
horizontal (M4 2,309, M6 1,313, M2 910), at the centre of the spine between x = 100 and 300 um.
Timing on those routes fell to -279 ps over 139 endpoints, mostly in the syndrome and read-data
trees of the probe. With the plan's 44.9 um spine (51.9%) the overflow was still 2,614, so lower
utilization alone does not cure it. The next run reads the congestion map and moves the long
horizontal nets onto M6 over the macro rows.
