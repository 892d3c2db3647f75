Both levels from a clean checkout
=================================

``make signoff`` ran in a fresh clone of commit 101ceac (RTL freeze), with its own build folder, from 10:41.
It rebuilt both levels from the RTL to GDS, ran the sign-off command at each level, and was to run the project's checks last.

.. code-block:: text

   PASS synth (13 s)
   PASS slice-layout (50 s)
   PASS slice-signoff (511 s)
   SIGNOFF PASS vcu_slice: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   PASS top-layout (37 s)

The slice rebuilt to the same figures as run 009, so the record check passed against runs/signoff.csv and the verdict was SIGNOFF PASS with 29 checks.

The top's whole sign-off run took 103 minutes, most of it spent by the command itself tracing the top's wires and fill for the routing check, and ended in SIGNOFF FAIL with 23 checks passed:

.. code-block:: text

   FAIL  crossings    15 of 16 items passed
         fail other/scan_lockup_*: scan_lockup_*, u_slice*: matches no crossing that an earlier entry has not taken
   ERROR drc, lvs, power, ir, levels
         error run: macro.report: there is no file build/signoff/slice_full3/report.json
   FAIL  gatesim      11 of 22 items passed
         fail final/test=workload: fails from seed2: %Error: vcu_sram_512x64.sv:55: Assertion failed in
         vcu_tb.dut.u_u_slice0.g_sram[0].u_sram
   ERROR record       runs/signoff.csv has no row for vcu_top
   SIGNOFF FAIL vcu_top (not signed off): 23 passed; failed: gatesim, crossings, power, ir, drc, lvs, levels, record

Slack, electrical, clocks, routing, antenna, equivalence, the bench, coverage and mutants passed.
Three causes account for the rest:

* The crossing entry for lockup latches into the slices matched nothing once the layout gated each slice's scan input with ``scan_en`` (run 008); commit b1fe4dd removes it, and crossings then passed (run 012).
* The slice's [[macro]] entry of that commit pointed its report at a working folder of an earlier run, which a clean checkout lacks, so drc, lvs, power, ir and levels could not run; commit 4f064b1 points it at the slice's own whole run, which ``make signoff`` writes.
* From the second random start, every run on the top's final netlist stopped on the SRAM wrapper's assertion of the one-cycle rule around ``A_BIST_EN``. The assertion is not qualified by reset, so a random start value of the BIST enable that reset then clears reads as a change while the memory enables still hold random values. The same check passed on the final layout of run 012, whose random starts fall otherwise. It stays open: the assertion needs a reset qualification, which is an RTL change after freeze with this run as its reason, and the slice must then be signed off again.

The project's checks were not reached by this run; they passed on the final netlists at 12:10 apart from flat timing, whose fast-corner hold miss of 3 ps is listed in signoff/pending.
