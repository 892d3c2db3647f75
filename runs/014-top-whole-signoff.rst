Top: whole sign-off run on the final layout
===========================================

.. note::

   Added after run 019: the hours that this record gives to the sign-off command's DRC and LVS of the top came from the project's GDS, which held the cells that the slice shares with the kit's files twice, and each SRAM 113 times its Metal2 shapes; with one copy of each cell both checks passed in about 16 minutes (runs/019). Run 019's whole run, the drop analysis included, used at most 14 GB of the whole machine's memory in samples five minutes apart, so the 47.7 GB below were probably the doubled cells' too; that was not tried apart.

``signoff run signoff/vcu_top.toml --record -j 8`` ran on the layout of run 013 (commit 62cc907 and its documents), from 13:35.
The layout is byte-identical to the one that a clean clone of commit d45e2ba rebuilt (same DEF, GDS and netlists at both levels).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 2 s
   PASS  structure    7 of 7 items passed, 9 s
   PASS  equiv        6 of 6 items passed, 19 s
   PASS  bench        16 of 16 items passed, 22 s
   PASS  crossings    15 of 15 items passed, 2754 s
   PASS  rtl          6 of 6 items passed, 2763 s
   PASS  placement    3 of 3 items passed, 2765 s
   PASS  parasitics   3 of 3 items passed, 2770 s
   PASS  electrical   37 of 37 items passed, 2776 s
   PASS  antenna      1 of 1 items passed, 2780 s
   PASS  grid         7 of 7 items passed, 2780 s
   PASS  slack        96 of 96 items passed, 2782 s
   PASS  corners      18 of 18 items passed, 2782 s
   PASS  clocks       38 of 38 items passed, 5146 s
   PASS  constrained  33 of 33 items passed, 5146 s
   PASS  exceptions   3 of 3 items passed, 5146 s
   PASS  coverage     3 of 3 items passed, 5149 s
   PASS  sdc          40 of 40 items passed, 5149 s
   PASS  macros       7 of 7 items passed, 5150 s
   FAIL  gatesim      22 of 23 items passed, 8493 s
         fail pending/*: nothing fails under the pending row vcu_top:gatesim: remove the row
   PASS  power        5 of 5 items passed, 10906 s

Every gate-level item passed, the BIST runs from APB and JTAG on the final netlist among them, so the reset qualification of the SRAM wrapper's assertion (commit 58b9822) cured run 011's failure; the only failing item was the pending row itself, which commit d45e2ba removes.

The run was then killed by the kernel for memory during the static drop analysis, at 17:17: the command's own process held 47.7 GB, on a machine of 47 GB.
Its resident size had been 27 GB before the drop analysis began, and it grew to the limit within two minutes of it.
Routing, mutants, drop, DRC, LVS, levels and the record had not reported, so runs/signoff.csv got no row for the top.
A clean clone running ``make signoff`` beside it (slice signed off again, 29 checks, and the top's layout rebuilt) was stopped to give the memory back, without effect on the outcome.

The command's memory at the top is a fault of the tool for this machine, not of the design: the same drop analysis passed alone on the layout of run 010 (run 012).
It stays open in signoff/pending under a 'tool:' reason, and the checks that did not report ran apart, each with its own output folder:

.. code-block:: text

   --only ir,levels (build/signoff/top_ir)
   PASS  ir           2 of 2 items passed, 187 s
         drop/VDD 0.903 % (at most 1), 10.8 mV at u_slice3 (3317.92, 625.59)
         drop/VSS 0.61033 % (at most 1), 7.32 mV at u_slice1 (1395.64, 625.59)
   PASS  levels       1 of 1 items passed, 0 s

   --only routing,mutants (build/signoff/top_route)
   PASS  routing      6 of 6 items passed, 117 s
   PASS  mutants      2 of 2 items passed, 379 s

   --only size,bench,slack,exceptions,constrained,power,routing,ir --record (build/signoff/top_rec)
   PASS  size, bench, routing, power, slack, ir, exceptions, constrained
   figures: bench_report_cycles=16392 bench_flush_cycles=4109 bench_update_start_ns=10736
            bench_update_end_ns=1.4726e+05 synth_cells=12395 wire_length_um=2.1973e+06 power_mw=185.04
            period_ns=8.333 setup_slack_ns=0.68326 hold_slack_ns=0.075011 timed_endpoints=50428
            exceptions=14 excepted_endpoints=2896 max_delays_ns=118.33
   FAIL  record: nothing fails under the pending row vcu_top:record: remove the row

   --only placement --record (build/signoff/top_place)
   PASS  placement    3 of 3 items passed, 13 s
   figures: die_area_um2=7.1433e+06 core_area_um2=2.3745e+06 cell_area_um2=4.3192e+05

Each check took minutes alone, where the whole run spent 46 minutes before crossings reported and 85 before clocks did.
The record's runs wrote the top's 17 figures into runs/signoff.csv (commit 214ad80), and the pending row for the record was removed with them.

The power of the update pass is 185.0 mW, of which the four slices, each counted with its own run's 42.99 mW, give 172.0 mW; the drop is 0.903% on VDD and 0.610% on VSS against the top's share of 1.0%.

DRC and LVS of the top (``--only drc,lvs``, build/signoff/top_drc, from 17:21) had not passed the command's first step, holding the GDS to the database, after 80 minutes, and a second whole run with two jobs in place of eight (build/signoff/vcu_top, from 17:34) had reported only design, size and structure after 70 minutes, when this record was written.
Neither result is known; both checks stay open in signoff/pending.

As an own run, not sign-off, the kit's DRC runner was started by hand on the same GDS at 17:54, with its main rules, no density rules and eight parts:

.. code-block:: text

   $PYTHON_EXE .../klayout/tech/drc/run_drc.py --path=6_final.gds --topcell=vcu_top --mp=8 \
     --disable_extra_rules --no_density        (build/checks/kit_drc_top)

By 18:44 it had finished 30 of its rule tables: 29 without a marker, and ``topmetal2`` with 6 markers of TM2.bR, a recommended rule (the suffix R), which this run included.
Five tables (activfiller, gatpolyfiller, nwell, metalnfiller, nbulay) ended in an exception of the runner, and angle and offgrid were still running.
So this run shows no violation of a required rule in the tables that finished, and it is no DRC sign-off.
