ECC event counts by ECO (release 1.1)
=====================================

Runs: ``make eco-layout`` on the routed 1.0 block of this tree (rebuilt from commit 5a7fb6d, its DEF
equal to that of ``08_outline_at_62``), with 8 threads, then ``signoff run
signoff/cedar_emt_eco.toml --record`` on the ECO block, and the project's own checks on it. Two
earlier versions of the stage and one earlier sign-off run failed, and their causes are below.

The stage splices ``emt_status`` (188 cells after synthesis, 32 of them flops) onto the 33 NOR2
inputs of the result registers, places it with every 1.0 cell locked, routes the 248 touched nets,
and repairs what the splice broke. The whole ECO takes 3.5 minutes, of which the detailed route is
1.5.

.. code-block:: text

   Splice: rst_n from net146, which reaches 134.2 um from the result gates
   Splice: 188 cells added, 32 of them flops, 155 nets inside the unit
   Splice: the new flops hang on 11 clock leaves of the result registers
   Splice: chain 13: 10 flops after south\[8\].u_pair.capture\[1\].data_q\[42\]$_DFF_P_, 72.8 um more
   Splice: chain 15: 12 flops after north\[8\].u_pair.capture\[1\].data_q\[107\]$_DFF_P_, 19.3 um more
   Splice: chain 14: 10 flops after south\[8\].u_pair.capture\[1\].data_q\[69\]$_DFF_P_, 41.3 um more
   eco_2_route: setup slow -97.4 ps, hold slow 11.5 ps, setup fast 85.7 ps, hold fast -4.7 ps
   Repair: 96 cells added or resized, 178 nets routed again
   eco_3_repair: setup slow 16.1 ps, hold slow 23.2 ps, setup fast 174.8 ps, hold fast 8.6 ps
   SIGNOFF PASS cedar_emt_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Failed versions
---------------

The first unit synthesis took the inverted present signal as the counters' valid, with every input
at 150 ps. On the routed block the present signal comes from ``rst_n``, whose port budget is 40% of
the period, and synthesis had put it at the head of the carry chain, so the path missed setup by
123 ps at SS. The wrapper now takes the transport stage's own valid bit, and the unit is
synthesized with ``rst_n`` at 450 ps, which keeps it next to the counters' inputs. The same
version's timing session extracted with both corners defined, so the fast corner got no
parasitics: the scan hops of 1.0 read -23 ps of hold there, and the repair worked on 167 endpoints
of the 1.0 block and changed 19,184 cells. The timing session now writes the extraction and reads
it for each corner, and the repair runs with every start cell marked dont_touch.

The second version was left with -97.4 ps at SS, because the unit's STATUS decode drives 65 loads
through an INVx1 and an OR3x1 (215 and 226 ps) over the spread of the new cells. Setup repair on
the new nets alone (41 buffers, 50 new cells resized) mended that. Its hold repair, though, padded
230 endpoints to reach two SI pins at -4.7 and -3.0 ps. Hold is now mended by one buffer before
each new register input within 10 ps, which took five buffers.

The first sign-off run of the third version failed parasitics, power and IR drop: the new cells
were named with bare brackets (``u_status.corrected_count[10]$_SDFFE_PP0P_``), which the netlist
and parasitics writers read as bus bits, so 85 nets had partial parasitics. The splice now escapes
them as the database holds every other such name.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (``08_outline_at_62``)
     - 1.1 ECO block
   * - setup, functional, SS / TT / FF
     - +31.9 / +132.5 / +185.0 ps
     - +21.6 / +125.3 / +178.3 ps
   * - hold, SS / TT / FF
     - +25.0 / +15.5 / +5.7 ps
     - +25.0 / +15.6 / +5.7 ps
   * - setup, scan shift, SS
     - +4,378 ps
     - +4,378 ps
   * - IR drop VDD / VSS
     - 2.53% / 2.36%
     - 2.53% / 2.36%
   * - power (estimate)
     - 289.0 mW
     - 289.1 mW
   * - clock latency, skew at SS
     - 312.5, 64.2 ps
     - 312.6, 64.2 ps
   * - port skew at SS, functional mode (at most 37.035 ps) and scan shift (at most 500 ps)
     - 34.5, 37.7 ps
     - 34.4, 37.7 ps
   * - placed cells, cell area
     - 61,373, 11,218 um2
     - 61,607, 11,248 um2
   * - registers
     - 19,065
     - 19,097
   * - SLVT share
     - 2.6%
     - 2.8%
   * - scan chains
     - 9 of 1,192 and 7 of 1,191 flops
     - chains 13 and 14 of 1,201, chain 15 of 1,203, the others as in 1.0
   * - scan wire of the split hops (cell centre to centre)
     - none
     - 133 um more over the three chains

The worst setup path is now inside ``emt_status``, from a transport-stage flop through the STATUS
decode into a counter. The worst hold end is still that of 1.0, at FF. The result registers'
clock leaves carry up to three more flops each, which moves their clock-to-output in the hand-off
views by up to 4.8 ps at SS (430.0 to 434.8 ps at the slowest ``res_data`` bit).

.. list-table::
   :header-rows: 1

   * - ECO target (sign-off's frozen check and goals against the routed 1.0 DEF)
     - Bound
     - Measured
   * - ports, placement, pins, pin order, outline, clock tree less the new sinks
     - no change
     - 0 changes each
   * - cells moved, removed, resized among the 1.0 cells
     - 0, 0, none bounded
     - 0, 0, 0
   * - cells added
     - at most 260
     - 234 (188 of the unit, 41 setup and 5 hold buffers)
   * - nets rerouted
     - at most 450
     - 360

The project's own checks passed on the ECO block: the four-state run of the patched RTL, scan
shift through all 16 chains in their new order (``scan_chains_eco.txt``), the floorplan check with
a chain spread of 12, SLVT share, the bank-group table (every group within 10 cycles, slacks within
2 ps of 1.0's), the clock report, and equivalence of the whole patched synthesis and of the ECO
netlist with the patched RTL. The hand-off views of the ECO block pass the hand-off check, and
their abstract and pin order equal those of 1.0.

.. image:: images/10_eco_east.png
   :width: 400

The east end of the ECO block with only the new cells, the nets that the ECO routed and the
macros. The long wires to the west are the reset tap and the split scan hops.

Not checked by these runs: the DRC deck on the 722 windows that it did not draw, and the macro's
timing and power beyond its typical view. The bounds on cells added and nets rerouted come from
the unit's size and the second version's repair (Cedar-EMT design plan, ECO targets), and were
written into the configuration after the failed sign-off run had measured the same 234 and 360.

The port skew row was first written with 37.7 ps for 1.1 against 34.5 ps for 1.0, which compared
sign-off's headline figure (the larger of both modes, here scan shift, where every flop is a port
register through ``scan_en``) with 1.0's functional one. Sign-off's items ``port_skew/func/SS/clk``
and ``port_skew/shift/SS/clk`` give the figures above.
