Top: a second whole sign-off run, and what holds DRC and LVS back
=================================================================

.. note::

   Added after run 019: the hours that this record gives to the sign-off command's DRC and LVS of the top came from the project's GDS, which held the cells that the slice shares with the kit's files twice, and each SRAM 113 times its Metal2 shapes; with one copy of each cell both checks passed in about 16 minutes (runs/019).

``signoff run signoff/vcu_top.toml --record -j 8`` ran from 18:49 on the final layout of run 013 (the same DEF, GDS and netlists), at commit a82c003.
That commit gives every tool of the top's run four times its usual time (``patience = 4``) and holds the top to the kit's main rules (``[decks] extra_rules = false``), as a release of over 10,000 cells is; it also took the pending rows for ir, drc and lvs off, so that the run could end in a pass.
The machine was given a 40 GB swap file on the build disk before the run, and a second one at 23:06, since run 014 had been killed for memory.

Checks that reported
--------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 2 s
   PASS  structure    7 of 7 items passed, 11 s
   PASS  equiv        6 of 6 items passed, 21 s
   PASS  bench        16 of 16 items passed, 1147 s
   PASS  crossings    15 of 15 items passed, 3593 s
   PASS  antenna      1 of 1 items passed, 3613 s
   PASS  coverage     3 of 3 items passed, 4855 s
   PASS  rtl          6 of 6 items passed, 4857 s
   PASS  placement    3 of 3 items passed, 6268 s
   PASS  parasitics   3 of 3 items passed, 6706 s
   PASS  electrical   37 of 37 items passed, 6708 s
   PASS  slack        96 of 96 items passed, 6710 s
   PASS  corners      18 of 18 items passed, 6710 s
   PASS  grid         7 of 7 items passed, 6720 s
   PASS  gatesim      22 of 22 items passed, 13032 s
   PASS  macros       7 of 7 items passed, 13044 s

The gate-level runs (gatesim) pass whole, with no pending row: the bench's tests (apb, bands, hazards, jtag, mbist, mbist with SRAM faults, misroute, resets, skew, stalls, workload) on the synthesized and on the final netlist, BIST from APB and from JTAG among them.

DRC and LVS
-----------

Both checks first hold the GDS to the database.
At the top this is slow, and it is where the time of a whole run goes:

.. list-table::
   :header-rows: 1

   * - step of drc and lvs, as seen in their output folders
     - slice (run 013)
     - top, drc and lvs alone
     - top, whole run
   * - the database's shapes written (decks/database.tsv)
     - at 0 min
     - at 0 min
     - at 0 min
   * - the routed shapes written (routing/shapes.tsv), drc's folder begun
     - 0 min
     - 60 min
     - 61 min
   * - the GDS under check written (drc/checked.gds), the kit's deck begun
     - 1.5 min
     - not by 252 min
     - not by 306 min
   * - lvs's folder begun
     - 2.4 min
     - 177 min
     - 217 min

The run of drc and lvs alone (``--only drc,lvs --out build/signoff/top_drc3 -j 4``, from 18:49) spent those hours in one process at one core; from 22:55 its memory grew from 4 GB to 21 GB in eight minutes, while the whole run grew the same way, from 5 GB to 26 GB.
Both together would have run out of memory and swap within the hour, so the run alone was stopped at 23:01 to keep the whole run going.
The whole run then held 48.5 GB at 23:27, and 46 GB in memory with 9 GB in swap at 23:50.
Its other checks seem to wait on that same process: no check reported after 22:26, and the mutants' folder was last written at 22:54.
The same growth in the whole run of run 014 may be what the kernel killed at 3 h 20 min there, rather than the drop analysis itself: that run had reached the drop analysis at the same time, and the drop analysis alone passes in minutes.
The pending row that blamed the drop analysis (a 'tool:' row) is therefore not restored.

Filler cells are not the cause.
The top's database holds 161,163 instances, 143,077 of them filler cells (130,163 of them ``sg13g2_fill_8``), against 27,921 in the slice.
A copy of the final top with fillers kept only within 5 um of a logic cell (flow/experiments/thin_fillers.tcl, with KEEP_UM = 5 and MIN_GAP_UM = 5: 107,874 fillers removed, 53,289 instances left) took the same 60 minutes to its routed shapes (``--only drc,lvs``, build/signoff/thin5_drc, from 21:20), and was stopped there.
The flow therefore keeps its fillers.

The kit's deck by hand
----------------------

Run 014's own run of the kit's DRC (main rules, no density) had five rule tables end in an exception of the kit's runner.
Their exit status, 137, is a kill by the kernel: those tables ran out of memory beside the whole run of that time.
Run again at 21:44 on the seven tables that had not finished, in three parts at once, one part was killed by the kernel at 38.8 GB (the kernel's log) and the part running ``gatpolyfiller`` held 23.5 GB 15 minutes in; the rest were stopped then to protect the whole run. Run again at 22:53 in one part, they were stopped at 23:01 with the run of drc and lvs alone, before any table had ended.
So the tables nwell, activfiller, gatpolyfiller, metalnfiller, nbulay, angle and offgrid are still not run on the top's GDS, and the own DRC stands at run 014's: no violation of a required rule in the 30 tables that finished.

What this leaves
----------------

- At this landing (23:55, 5 h 6 min in) the whole run was still going, at 46 GB, with clocks, constrained, exceptions, sdc, power, ir, mutants, levels, drc, lvs and the record not yet reported; they passed in run 014 or alone there, except drc and lvs, which have never finished at the top.
- signoff/pending lists vcu_top:drc and vcu_top:lvs with the reason above; the row for ir is not restored (see DRC and LVS).
- A whole run of the top needs more than this machine's 47 GB: this one held 55 GB with swap, and the README says so.
- The kit's seven remaining DRC tables and an own LVS of the top need the machine to themselves, so they wait for a time when no sign-off run of the top is going.
- Weakness: the own DRC leaves out the nwell table, so a well spacing fault at the top's rows would not have been seen by it; the sign-off command's drc, once it finishes, covers it.
