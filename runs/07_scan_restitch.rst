Scan chains in clock order
==========================

Run: ``make final`` at commit d8807b9, 8 threads, then ``signoff run signoff/cedar_emt.toml
--record`` on the routed block. The bench files are those of commit 7744c90, which changed only the
testbench and the macro model.

On the block of ``05_post_route_repair`` a sixth of the cells were hold buffers. Of the 12,309,
4,879 drove a scan input directly, 3,330 a data input, and the rest fed further hold buffers. The chains are stitched by location before the clock tree, so a hop
often ran from a flop on an early leaf to one on a late leaf, which fails hold in scan shift by the
skew between the two leaves. ``flow/scan_restitch.tcl`` now walks each chain again right after the
tree and before the hold repair. A chain keeps its flops, and visits them leaf by leaf from the
latest leaf at the fast corner to the earliest, so that no hop between leaves is clocked later at
its capture end than at its launch end. Within a leaf it takes the nearest flop next.

The first version also moved the load at each chain's end onto the new last flop. On chain 9 that
load was a functional inverter that synthesis shares between the last flop's output and the macro
address, and sign-off caught it at once:

.. code-block:: text

   FAIL  equiv        3 of 6 items passed, 240 s
           fail macros: 4 of 5004 macro inputs differ from the synthesised netlist: south[8].u_pair.u_east.u_macro/addr_in[3], ...
   FAIL  gatesim      9 of 18 items passed, 197 s

The last flop of each chain now stays last, and the end of the chain is left as it was stitched.
The project's own equivalence run on the routed netlist (``make equivalence-layout``) also fails
on a copy of the DEF with one such inverter moved to another flop (exit 1, NOT-EQUIVALENT).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``05_post_route_repair``
     - Now
   * - hold violations found after the tree, buffers inserted there
     - 3,019 endpoints, 6,663
     - 589 endpoints, 2,133
   * - hold buffers in the routed block
     - 12,309
     - 5,278
   * - cells without fill and taps
     - 68,910
     - 62,301
   * - cell area
     - 11,730 um2
     - 11,194 um2
   * - sign-off setup, SS / TT / FF
     - +30.3 / +134.8 / +186.0 ps
     - +24.7 / +125.4 / +178.3 ps
   * - sign-off hold, SS / TT / FF
     - +21.6 / +14.5 / +8.7 ps
     - +23.8 / +14.6 / +7.6 ps
   * - global route over adjusted capacity, after the last repair
     - 49 tracks
     - 94 tracks, every such edge with free tracks
   * - router markers
     - 0
     - 0
   * - power, IR drop (VDD)
     - 288.8 mW, 2.49%
     - 289.3 mW, 2.60%
   * - sign-off verdict
     - FAIL (no run record yet)
     - PASS

Sign-off's summary of the run:

.. code-block:: text

   PASS  gatesim      18 of 18 items passed, 177 s
   PASS  slack        36 of 36 items passed, 188 s
   PASS  ir           2 of 2 items passed, 335 s
   PASS  rtl          7 of 7 items passed, 389 s
   PASS  clocks       10 of 10 items passed, 390 s
   PASS  routing      6 of 6 items passed, 425 s
   PASS  drc          3 of 3 items passed, 590 s
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cedar_emt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst items, from ``report.json``:

.. code-block:: text

   setup/func/SS   0.024722 ns (at least 0), rst_n to u_request.capture_valid$_SDFF_PP0_/D
   hold/func/FF    0.007638 ns (at least 0), u_probe.pass[14].key_q[31]$_DFF_P_/QN to u_probe.pass[15].key_q[31]$_DFF_P_/D
   port_skew/func/SS/clk  0.028042 ns (at most 0.037035), 0 of 289 port registers over
   drop/VDD        2.6031 % (at most 3), 18.2 mV at clkbuf_0_u_probe__03952_ (78.138, 103.41)
   drop/VSS        2.4716 % (at most 3), 17.3 mV at clkbuf_0_u_probe__03952_ (78.138, 103.68)

The project's clock report (``make check-clocks`` with sign-off's parasitics) gives the macro clock
leads over their mouth registers and the worst hold slack at the macro inputs:

.. code-block:: text

   SS: macro clock lead 78.7 to 142.0 ps, slew at most 53.6 ps, input hold slack at least 81.2 ps
   FF: macro clock lead 44.7 to 83.5 ps, slew at most 32.3 ps, input hold slack at least 13.8 ps

``make signoff`` on a clean checkout of commit bf75333 rebuilt the same block (setup +24.7 ps,
hold +7.6 ps, the same figures to the last digit) and gave SIGNOFF PASS with ``record`` 15 of 15,
then passed the four-state run, the floorplan, SLVT, bank-group and clock checks, the scan shift,
the equivalence of the routed netlist and the hand-off check.

What this run leaves unchecked: sign-off's DRC deck ran on 181 of the die's 903 windows, which it
draws at random, and it does not judge 144,132 markers in 13 rules that stock blocks break too.
Power and IR drop rest on the macro's typical view and the 3 mW per macro of the specification, so
they are estimates. Of the 5,278 hold buffers now, 417 drive a scan input and 2,870 a data input, and the rest feed
further hold buffers. Those on data inputs serve functional paths between gated and free clock
branches, and were not worked on.
