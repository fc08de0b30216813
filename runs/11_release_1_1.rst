Release 1.1
===========

Runs: on a clean checkout of commit 5a7fb6d, ``make signoff`` with the default 8 threads, then
``signoff run signoff/cedar_emt_eco.toml --release`` on the ECO block that it built. CI
(``.ci/run``) ran on another clean checkout, of commit 610527d (the same sources, with documents
added), at the same time, with an empty HOME.

``make signoff`` rebuilt 1.0 from synthesis to GDS, signed it off and ran its project checks and
1.0 views, then built the ECO on that block, signed it off and ran its project checks and the 1.1
views, in 45 minutes in all:

.. code-block:: text

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS cedar_emt: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   ...
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS cedar_emt_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   check_floorplan: all rules pass
   scan_shift: PASS, 16 chains over 2422 edges
   handoff-check: PASS

The ECO steps printed the same lines as in ``10_eco_status``, and both blocks gave the figures of
their records: setup +31.9 and +21.6 ps at SS, hold +5.7 ps at FF, 61,373 and 61,607 cells. The
four-state runs, the scan shifts through all 16 chains, both equivalences of each release, the
floorplan, SLVT, bank-group and clock checks passed on both blocks, and the 1.1 views equal 1.0's
in abstract and pin order. The lock check is not applicable in a clean checkout, which has no
lock to compare with.

The release run on the ECO block:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 254 s
           note: control: set aside by rule, without proof, and redrawn: 92, 110. ...
           note: survivor 94 (control): build/eco/src/rtl/emt_probe.sv:101: ...
           note: survivor 95 (control): build/eco/src/rtl/emt_clock_gate.sv:14: '~reset_n' inverted in 'enable | ~reset_n', ...
           note: survivor 103 (control): build/eco/src/rtl/emt_request.sv:211: ...
   PASS  drc          3 of 3 items passed, 773 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS cedar_emt_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Nothing is pending, so nothing was open for the release bars. At the release only the design's own
bench counts, and control mutants stand at 85% (17 of 20) against the bar of 70%. The draw moved
against the ``make signoff`` run of the same sources: there the clock-gate mutants 92, 95, 96 and
100 were drawn and only the clock-gate check caught them (14 of 20 by the design's own bench),
while in the release run 96 and 100 were proved to change no output, 92 was set aside as a change
of idle RAM pins, and 95 survived. ``tb/README.rst`` lists each run's figure.

CI passed in 32 minutes, while ``make signoff`` ran beside it on the same machine.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``10_eco_status``
     - clean rebuild and release
   * - setup, SS / TT / FF
     - +21.6 / +125.3 / +178.3 ps
     - the same
   * - hold, SS / TT / FF
     - +25.0 / +15.6 / +5.7 ps
     - the same
   * - IR drop VDD / VSS
     - 2.53% / 2.36%
     - the same
   * - cells added, nets rerouted, cells moved
     - 234, 360, 0
     - the same
   * - control mutants, design's own bench
     - 70% (14 of 20)
     - 70% in ``make signoff``, 85% (17 of 20) at the release

Not checked by these runs: the DRC deck on the other 722 windows, and the macro's timing and power
beyond its typical view.
