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

The top's whole sign-off run was still going when this session's work landed, after about 90 minutes, most of it spent by the command itself tracing the top's wires and fill for the routing check.
By then it had given:

.. code-block:: text

   PASS  lock, design, size, structure
   PASS  bench        16 of 16 items passed, 1022 s
   PASS  equiv        6 of 6 items passed, 1723 s
   FAIL  crossings    15 of 16 items passed, 2875 s
         fail other/scan_lockup_*: scan_lockup_*, u_slice*: matches no crossing that an earlier entry has not taken
   PASS  placement, grid, antenna

The crossing entry for lockup latches into the slices matched nothing once the layout gated each slice's scan input with ``scan_en`` (run 008), and commit b1fe4dd removes it.
Not reached in this run: routing, coverage, mutants, gate-level runs, power, IR drop, DRC, LVS, timing and the record check; the project's checks were not run by it either.
The layout and timing checks of the top passed separately on the final layout (run 010), and the project's checks on the final netlists passed at 12:10 (scan shift through every chain of both levels with an ``rst_n`` pulse in capture, the four-state reset check, channels, scan wire), apart from flat timing, whose fast-corner hold miss of 3 ps is listed in signoff/pending.
