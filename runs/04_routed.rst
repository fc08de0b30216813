First routed block and sign-off timing
======================================

Run: ``make final`` at commit 3440944, 8 threads. Clock tree 48 s, global route 28 s, detailed
route 15 s, fill and GDS 11 s. Then ``signoff run --only slack,electrical,clocks`` and
``--only placement,grid,macros,routing,constrained,sdc,exceptions`` on ``6_final.def``.

The clock tree has 287 to 313 ps of latency and 26.5 ps of skew, with 37 ps of slew at the worst
register. The 36 macro clock pins hang on one leaf buffer per pair, taken off the register tree
before clock-tree synthesis; their arrival at SS is 68 to 123 ps after the tree's root net and at
FF 42 to 71 ps.

Sign-off timing, from its own extraction:

.. code-block:: text

   setup/func  SS +0.0018 ns   TT +0.177 ns   FF +0.216 ns
   hold/func   SS -0.010574 ns, north[8].u_pair.u_west.u_macro/rd_out[127] to
               north[8].u_pair.capture[0].data_q[127]; 69 of 43257 endpoints miss, by 0.2851 ns in all
   hold/func   FF -0.006011 ns, u_probe.record[8].way1_bucket_q[8] to u_probe.record[9].way1_bucket_q[8];
               23 of 43257 endpoints miss
   slew/func   SS way_return[0].u_return.halves.half_stage[1].data_q[35]/D 0.3288 ns (at most 0.32)
   clocks      pass: skew 49.6 ps, port skew 23.7 ps
   placement, grid, macros, routing, constrained, sdc, exceptions: pass

The hold misses at SS sit on the macro read data into the capture registers of the far pairs,
where the macro's early clock-to-output (derated by 10%) meets the mouth register's late clock. The
misses at FF are short register-to-register hops of the probe's record pipeline. Both are left to
a hold ECO on the routed database, which is not written yet, and stand in signoff/pending. The one
slew miss is a long return wire.

Not run on this block: the whole sign-off (gate-level simulation, equivalence by sign-off, power,
IR drop, DRC and LVS decks). The flow's own static IR analysis gave a worst drop of 45.9 mV on
VDD, about 6% at 0.77 V, which would miss the 3% target; sign-off's own figure is not taken yet.
