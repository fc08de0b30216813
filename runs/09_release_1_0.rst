Release 1.0
===========

Runs: on a clean checkout of commit 07c125c, ``make signoff`` with the default 8
threads, then ``signoff run signoff/cedar_emt.toml --release`` on the block that it built. CI
(``.ci/run``) ran on another clean checkout of the same commit at the same time, with an empty
HOME.

``make signoff`` rebuilt the block from synthesis to GDS in 31 minutes, ran the whole sign-off and
then every project check and the hand-off views:

.. code-block:: text

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS cedar_emt: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   check_floorplan: all rules pass
   PASS  SLVT share 2.6% of 61,373 standard cells, at most 25%
   PASS  every bank group reaches the compare within 10 cycles of capture
   PASS  every macro is clocked ahead of its mouth registers, within its clock slew limit
   handoff-check: PASS

The four-state run, the scan shift through all 16 chains and the equivalence of the routed netlist
passed as well. Every figure of its report is equal to that of the sign-off run of
``08_outline_at_62``, from which the README's figures come; only the RTL simulation time differs
(1.19 s against 1.00 s). The lock check is not applicable in a clean checkout, which has no lock to
compare with.

The release run on the same block:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 219 s
           note: survivor 93 (control): rtl/emt_probe.sv:101: ...
           note: survivor 94 (control): rtl/emt_clock_gate.sv:14: '~reset_n' inverted in 'enable | ~reset_n', ...
           note: survivor 102 (control): rtl/emt_request.sv:211: ...
   PASS  drc          3 of 3 items passed, 793 s
           note: the deck ran on 181 of the die's 903 windows; --seed draws others
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS cedar_emt: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Nothing is pending, so nothing was open for the release bars. At a release only the design's own
bench counts for mutants, so the clock-gate check does not, and 94 survives there: control mutants
are 85% (17 of 20) against 90% in the run of ``08_outline_at_62``. Lines and branches are 100%
either way.

CI passed in 29.4 minutes, while ``make signoff`` ran beside it on the same machine.

.. list-table::
   :header-rows: 1

   * - Figure
     - 08_outline_at_62
     - clean rebuild and release
   * - setup, SS / TT / FF
     - +31.9 / +132.5 / +185.0 ps
     - the same
   * - hold, SS / TT / FF
     - +25.0 / +15.5 / +5.7 ps
     - the same
   * - IR drop VDD / VSS
     - 2.53% / 2.36%
     - the same
   * - cells, cell area
     - 61,373, 11,218 um2
     - the same
   * - control mutants
     - 90%
     - 90% in ``make signoff``, 85% at the release

Not checked by these runs: the DRC deck on the other 722 windows, and the macro's timing and power
beyond its typical view.
