Top: one copy of each cell in the GDS, and the top signed off
==============================================================

This run used run 017's build on the same machine, from commit 54a5d89, and rewrote only the top's GDS (commit d61f42f); the top's DEF and the slice's GDS kept their SHA-256 (top DEF eda1f97e1c40bc60, slice GDS d494a22dfc6ec2fb), and the top's GDS changed from 660b12ff664dec6b to 4cbcd7c9839b14d1.
The slice's sign-off report of run 017 (SIGNOFF PASS, 28 checks, on that same slice GDS) is the one the top's configuration reads.

The cause: the top's GDS held shared cells twice
-------------------------------------------------

Runs 014 to 018 had put the sign-off command's hours in its step that holds the GDS to the database, and run 018's profile had put them in KLayout's recursive shape queries.
Counting the top's GDS with KLayout's Python module, shape by shape through the hierarchy, showed why: the flattened top held 688,050,647 Metal2 shapes and 131,859,680 Metal3 shapes, where the slice's own GDS flattens to 1,701,934 Metal2 shapes, four of which make about 6.8 million.

.. list-table:: the same cells in the kit's files, the slice's GDS and the top's GDS of run 017
   :header-rows: 1

   * - cell
     - kit's file
     - slice's GDS
     - top's GDS, run 017
   * - the SRAM, own shapes and instances
     - 1289 and 25
     - 1288 and 25
     - 2576 and 50
   * - the SRAM, Metal2 shapes through its hierarchy
     - 378,002
     - 378,002
     - 42,903,908
   * - ``sg13g2_nand2_1``, shapes
     - 56
     - 56
     - 112
   * - ``VIA_Via1_XY``, shapes
     - (none)
     - 3
     - 6

The layout writer copies the cells of every file that it is given, and gives a cell that two of them hold the shapes and instances of both, without a message.
The slice's GDS holds the kit's cells that it places and the via cells that its level drew; the top also gives the writer the kit's standard-cell and SRAM files, and draws vias of the same names, so each of those cells came out twice.
The SRAM's cells nest seven levels deep, and each doubled level doubles every instance below it, so the SRAM's cell in the top held 113 times its Metal2 shapes.
The extra copies lie exactly on the first, so DRC and LVS see the same geometry, which is why every project check passed on that GDS; but every tool that walks the hierarchy walked up to 128 times the shapes.
The kit's SRAM file has one shape that the writer leaves out (a box on layer 189/4, the SRAM's outline); the slice's sign-off passed on the writer's copy.

The records of runs 014 to 018 put the fault in the sign-off command, and signoff/pending held the top's drc and lvs as rows of the tool on that ground. That was wrong: the fault was in the project's GDS.

The fix
-------

``write_platform_gds`` (``flow/lib/platform.tcl``) writes a level that places blocks to a file of its own first, and ``scripts/gds_cells_once.py`` then keeps one copy of each cell that a block's GDS also holds (commit d61f42f).
It first requires each such cell to be a whole number of copies of the block's own cell, the same shapes on every layer and the same instances by cell name and placement, each repeated the same number of times; it fails and writes nothing otherwise.
Repeats inside the block's own cell stay as the block has them (several of the kit's cells hold two identical contact boxes).
On the top it reported:

.. code-block:: text

   gds_cells_once: 215 cells also held by a block (13 in 1 copies, 202 in 2 copies); 10797 shapes and 1699 instances of the extra copies removed
   gds_cells_once: every such cell equals its block's copy; wrote build/vcu_top/6_final.gds

The flattened top now holds 7,055,681 Metal2 shapes, and walking them takes 15.9 s in KLayout's Python module, against 927 s before.
Two runs of the script on the same input gave the same bytes.
``make test-gds-cells-once`` (``tests/check_gds_cells_once.sh``, in ``make test-checks``) builds three small layouts with ``tests/gds_cells_once_case.py``: a level holding the block's cells twice passes and reads back as one copy, and a library cell with one more box and a via cell held once on one layer and twice on the others are refused with nothing written (3 passed, 0 failed).

``make top-route slice-views`` redid the layout stages, whose stamps the changed flow file touched, in 2 min 22 s; the slice's GDS and the top's DEF came out with their earlier SHA-256.

The sign-off command on the top
-------------------------------

Two runs started at 01:01, side by side, with the project's own LVS of the top beside them:

.. list-table::
   :header-rows: 1

   * - run
     - result
     - time
   * - ``signoff run signoff/vcu_top.toml -j 8 --record`` (build/signoff/vcu_top)
     - SIGNOFF PASS, 30 checks passed; frozen, rebuilt, faults and record not applicable
     - 16 min 36 s; drc 976 s, lvs 961 s
   * - ``signoff run signoff/vcu_top.toml --only drc,lvs --out build/signoff/top_decks7 -j 4``
     - SIGNOFF PARTIAL, drc and lvs passed
     - drc 924 s, lvs 1143 s

The step that had not ended in five hours wrote the GDS under check after 10 minutes.
Excerpt of the whole run's report (build/signoff/vcu_top/report.json):

.. code-block:: text

   drc   gds/wires   0 shapes of the database are missing from the GDS
         gds/cells   0 cells differ between the GDS and the database
         deck        ran 590 KLayout rules; 0 markers (drc_violations = 0)
         notes       vcu_slice a black box (passed in build/signoff/vcu_slice/report.json);
                     the kit's extra rules not run (over 10,000 cells); density not checked
   lvs   gds/macros  0 macros differ from their own GDS files
         macro/vcu_slice  0 faults at the macro's edge
         opens 0, shorts 0, cell_pins 0, ports 0, devices 0
         top/vcu_top compared 161210 instances, 17879 nets and 387 ports
   ir    drop/VDD 0.903 % (at most 1), drop/VSS 0.610 %
   power 185.1 mW on test=workload, mode func, corner typ_1p20V_25C (macros 172.0 mW)
   figures: setup_slack_ns=0.6183 hold_slack_ns=0.075021 die_area_um2=7.1433e+06
            wire_length_um=2.1983e+06 power_mw=185.05
   SIGNOFF PASS vcu_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Both decks' checks also printed that nothing failed under the pending rows vcu_top:drc and vcu_top:lvs; the rows were removed (commit 52bd191), and signoff/pending with them, since nothing else was open.
The record check was not applicable because ``--record`` wrote the figures: the top's rows of runs/signoff.csv, which were from the layout before run 016, now hold this run's figures (same commit).
Every other check of the whole run also ended in minutes where runs 015 to 018 took hours (grid 155 s against 9277 s, gatesim 552 s against 15064 s).

The project's own checks on the new GDS
----------------------------------------

- ``make check-lvs-top`` (the top with the slice compared by its pins, 4 threads, from 01:05): the kit's deck ended after 705 s and the netlists match; no slice VSS pin open, no wire or via of the top on the slice's metal outside its pins.
- ``make check-lvs-top-whole`` (new: the whole top GDS, the four slices' inside included, against both levels' final netlists, the SRAM compared by its pins; 4 threads, from 01:23): the kit's deck ended after 2636 s, and all 60 circuits, 33,378 nets, 504 devices in circuits (876,658 flat), 32,783 subcircuits and 1,312 pins match.
  Runs 017 and 018 had stopped this comparison in net extraction after hours; it closes the weakness that the slice's inside at the top was compared only by the slice's own LVS. The script is the one whose failures ``make test-check-lvs`` shows on the slice; this target has no fault case of its own.
- ``make test-check-lvs-block`` on the new GDS (from 02:02, about 22 minutes): its six cases fail as they should.
- The kit's cells in the top's GDS against the kit's files, with a one-off KLayout script (not committed): 201 cells compared, every shape on every layer and every instance equal, but for the SRAM's outline box on layer 189/4, which the writer leaves out at both levels.

The DRC of the kit's deck inside the SRAM
------------------------------------------

Run 016 listed that ``scripts/kit_drc.py`` set apart every marker wholly inside a kit macro's outline, so that a marker of the slice's own Metal5 or TopMetal1 over an SRAM would have been set apart too.
Commit 0cd87ee runs each table also on the kit's SRAM GDS alone, and sets a marker inside the SRAM apart only where that run has a marker of the same rule at the same place relative to the SRAM (centres compared on the half database-unit grid); a layout whose placed macro has no GDS of its own fails.
``make test-check-kit-drc`` (27 s) now also draws two bars 0.10 um apart over the test macro, which count (``rule M1.b: 1``, "inside RM_IHPSG13_case, not in its own run"), and fails a layout whose macro has no own GDS; the macro's own pair of bars is still set apart, and the earlier cases behave as before.

``make check-kit-drc-top`` with this script on the new GDS (from 02:25, 33 minutes, where run 017 took about two and a half hours): no marker in the 30 tables run whole and the 4 run in six tiles.
The SRAM alone has markers in one table only, 1,024 of rule metal1_pin_Offgrid; the top has 16,384 of that rule inside the SRAMs, 16 times 1,024, and each lies where the SRAM's own run has one, so all were set apart and none other was found inside an SRAM.
Run 017 had counted 4,096 such markers in each SRAM, four times 1,024: the doubled cells above those pins placed each of them four times over.

.. code-block:: text

   done offgrid RM_IHPSG13_1P_512x64_c2_bm_bist alone: 1024 markers of the macro's own
   done offgrid tile_0_0: 0 markers, 0 in the halo left out, 5424 of the kit macros' own set apart
   done offgrid tile_1_0: 0 markers, 0 in the halo left out, 5536 of the kit macros' own set apart
   done offgrid tile_2_0: 0 markers, 0 in the halo left out, 5424 of the kit macros' own set apart
   tables 4, tiles 6, runs 24, failed runs 0
   the kit macros' own, not counted: metal1_pin_Offgrid: 16384
   PASS: no marker

Release runs and ``make signoff`` from a clean checkout
--------------------------------------------------------

On the same build, from 01:37, side by side:

- ``signoff run signoff/vcu_top.toml --release --out build/signoff/top_release -j 6``: SIGNOFF PASS, 31 checks passed (the record among them, its 19 items within their bars); frozen, rebuilt and faults not applicable; 21 min 25 s (drc 1239 s). As at every release of over 10,000 cells, the kit's extra rules were left out, and density was not checked (the layout has no fill).
- ``signoff run signoff/vcu_slice.toml --release --out build/signoff/slice_release -j 4``: SIGNOFF PASS, 29 checks passed; 14 minutes.

``make signoff`` in a fresh clone of commit 52bd191 (/var/cache, its own build folder, from 01:22):

.. code-block:: text

   PASS synth (17 s)
   PASS slice-layout (83 s)
   PASS slice-signoff (778 s)
   SIGNOFF PASS vcu_slice: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
   PASS top-layout (79 s)
   PASS top-signoff (1026 s)
   SIGNOFF PASS vcu_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   PASS checks (3883 s)
   PASS handoff (18 s)
   7 passed, 0 failed

The clone rebuilt the slice's GDS, the top's DEF and the top's GDS with the same SHA-256 as above; its top run compared the record (19 items passed), and the lock check had nothing to compare outside the project's folder.
Its checks, all passing: scan shift through every chain of both levels and the four-state reset check; flat timing in every mode, worst setup 0.163 ns (func and bist, slow) and hold 0.014 ns (shift and capture, fast); port-register skew at most 0.192 ns against 0.300 ns; channels 29.76 um; scan wire 3.67% at the top; the stricter antenna deck, no marker at either level; and the kit's DRC on the top, no marker (with that commit's script, which set apart all 16,384 markers inside the SRAMs; they are the ones the later script matched to the SRAM's own run).
The whole took 98 minutes, 65 of them the project's checks.

What this leaves
----------------

- Both levels are signed off: SIGNOFF PASS in every mode and corner, in whole runs, at release and from a clean checkout. signoff/pending is gone; nothing is open.
- The project's own DRC and LVS of the top now read what the command holds as a black box: the slices' inside matches both levels' netlists in the whole-top LVS, and inside the SRAMs only the SRAM's own DRC markers are set apart. The SRAM's inside is still compared only by its pins, in LVS as in the command's run, since the kit's deck does not match the kit's SRAM layout to its own CDL.
- The runs of the sign-off command in runs 014 to 018, and the 'tool:' rows they kept, blamed the command for what the project's GDS caused; this record corrects them.
