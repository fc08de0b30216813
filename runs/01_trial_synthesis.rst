Trial synthesis and the choice of SLOTS
=======================================

Run: ``make synth`` and ``make synth-slots2`` at commit 00a5028, slow-corner LVT and SLVT
libraries, registers kept by name, 8 threads. Figures are before the scan swap and without the 36
macros.

.. list-table::
   :header-rows: 1

   * - Figure
     - SLOTS = 4
     - SLOTS = 2
   * - cells
     - 48,109
     - 41,126
   * - logic cells
     - 29,044
     - 24,692
   * - flops
     - 19,065
     - 16,434
   * - standard-cell area
     - 8,516 um2
     - 7,201 um2

The largest units at SLOTS = 4 are the probe (12,794 logic cells and 4,518 flops, with the 12
SEC-DED decoders and slot compares), the hashes (5,800 logic cells), the way return crossbar
(3,216 and 3,088) and each macro row's mouth and capture registers (1,466 and 3,672).

SLOTS = 2 takes 14% off the cells, not the third that was expected, because the read-data capture
registers, the key pipeline, the reorder buffer and the transport stages do not shrink with the
compare width. SLOTS = 4 comes nearer the planned 75,000 cells, so we keep it. Both sizes build.

Before layout the estimate gave a worst slack of -72 ps over a total of -214 ps, with ideal clocks
and fan-out wire loads. Placement and repair closed this (see the first placement).
