Top: the command's DRC and LVS tried again, LVS of the top with the slice as a block, the kit's DRC whole
=========================================================================================================

.. note::

   Added after run 019: the hours that this record gives to the sign-off command's DRC and LVS of the top came from the project's GDS, which held the cells that the slice shares with the kit's files twice, and each SRAM 113 times its Metal2 shapes; with one copy of each cell both checks passed in about 16 minutes (runs/019).

Both levels were rebuilt from commit 64ceea7 on a new machine: synthesis, the slice's layout and views and the top's layout took 1 min 48 s in all.
The final files were, by the first 16 digits of their SHA-256:

.. code-block:: text

   660b12ff664dec6b  build/vcu_top/6_final.gds
   d494a22dfc6ec2fb  build/vcu_slice/6_final.gds
   0374a4fee37ace34  build/vcu_top/6_final.v
   7651f2391cd3a93d  build/vcu_slice/6_final.v

The slice's whole sign-off run (``signoff run signoff/vcu_slice.toml -j 8 --record``, from 11:31) ended in SIGNOFF PASS with 28 checks in 13 min 14 s, as in run 016; the record check wrote its 17 figures to runs/signoff.csv without changing the file.

The slice's timing views
------------------------

The sign-off command's notes on closing now warn that a block's views written with several corners loaded give the fast view the slow corner's delays, which hides hold misses at the top.
flow/vcu_slice/abstract.tcl already loads one corner a session, and the views' constraints (constraints/vcu_slice/views.sdc) have no ``set_driving_cell``.
The first clock-to-output arc of the three views of this run reads 1.819 ns (slow), 1.183 ns (typical) and 0.818 ns (fast) at its smallest load, so each view keeps its own corner.

The command's DRC and LVS at the top
------------------------------------

``signoff run signoff/vcu_top.toml --only drc,lvs --out build/signoff/top_decks -j 4`` ran from 12:17, with only the project's own checks beside it.
As in runs 014 to 016 it first holds the GDS to the database, in one process at one core:

.. list-table::
   :header-rows: 1

   * - step, as seen in the output folder
     - time after the start
   * - the database's shapes written (decks/database.tsv, 161,210 instances)
     - 0 min
   * - the routed shapes written (routing/shapes.tsv, 234,055 lines), drc's folder begun
     - 1 h 43 min
   * - the GDS under check written (drc/checked.gds), the kit's deck begun
     - not by 4 h 25 min (16:42), when this record was written

Its memory stayed under 1.6 GB, where run 015's grew past 20 GB in this step; the run was left going, and it ends with this session.
So the command's drc and lvs of the top are still not finished, and their rows in signoff/pending stay rows of the tool, now with run 017's times.

LVS of the top with the slice as a hardened block
-------------------------------------------------

Run 016's own LVS of the top (``make check-lvs-top``, the whole GDS, the slice's inside included) was started again at 12:36 with four threads.
It had extracted the devices by 12:56 and was still extracting the nets when it was stopped at 15:26, after 2 h 50 min, at 6.2 GB, to free its cores for the kit's DRC; the slice alone matches in 10 minutes.
A copy of the top's GDS in which the fillers and via cells placed in the top cell were drawn as plain shapes was tried on the slice first and was slower (over 20 minutes against 10), so that was dropped.

The sign-off command compares a block of the project's own by its pins once that block's drc and lvs have passed on the same GDS, and the slice's own LVS matches.
``scripts/own_lvs.py --block vcu_slice=LEF`` (commit ecc282f) does the same at the top:

- In a copy of the GDS the slice's cell is cut down to the pin shapes of its LEF, each with its label; the LEF's pins must be the GDS's pin shapes, layer by layer, or the check fails as not run.
- Before that, every shape of the top over each placed slice is checked not to touch the slice's own metal outside its pins, which would be a short into the slice that the cut cell no longer shows.
- The shapes of one pin are one net inside the slice (the slice's grid joins its 12 VDD and 12 VSS straps of TopMetal1).
- In deep mode the kit's deck draws a p-well over the whole extent of every cell, which gives the cut slice one more pin, unlabelled; the slice's own taps tie its p-well to VSS, so that pin's net is joined to VSS. The check fails if a block has no such pin or more than one.
- The slice is then blanked on both sides and compared by its pins, as the SRAM is inside the slice.

``make check-lvs-top`` (from 14:19, 15 min, 4 threads):

.. code-block:: text

   blocks     vcu_slice cut down to their pins in 5 s
   shorts     0 shapes of the level above touch a block's metal outside its pins
   circuits   layout 55, schematic 55, pairs 55
   devices    layout 474 in circuits (266682 flat), schematic 474 in circuits (266682 flat)
   nets       layout 18349 in circuits, schematic 18349 in circuits
   block      vcu_slice: p-well pin joined
   compared         match   warning  mismatch  no match   skipped
   circuits            55         0         0         0         0
   nets             18349         0         0         0         0
   devices            474         0         0         0         0
   subcircuits      18164         0         0         0         0
   pins               936         0         0         0         0
   kit deck's verdict: netlists match
   own lvs: PASS

Two earlier forms of the step failed on the good layout and were mended before that run: without the p-well step the cut slice had one more pin, unnamed (``layout $1, schematic -``), and taking a pin off by an identifier read after the join took the VDD pin off (``layout -, schematic VDD``); the join itself already takes the pin off.

``make test-check-lvs-block`` (from 14:35, 15 min) fails the top against its netlist with the nets of pins ``bist_busy`` and ``bist_done`` of ``u_slice0`` swapped (subcircuits: 2 mismatched, circuit vcu_top: no match), a square of Metal4 in the top cell over a Metal4 wire inside the slice (one short), a LEF with one pin rectangle moved by 1 um, and a missing layer map.
``make check-lvs-slice`` with the changed script (from 14:54, 10 min) matches the slice as before: 55 circuits, 15,450 nets and 434 devices in the circuits (152,494 flat), 14,619 subcircuits, the SRAM blanked on both sides.

Weaknesses of this stand-in: the slice's inside is compared only by the slice's own LVS, and the SRAM's inside by none; the joined p-well would hide a slice VSS pin that the top leaves open, since the top's p-well is VSS through the top's own taps, and this check does not look for that; the short check reads the slice's drawn metal, not its vias.

The kit's DRC on the top, whole
-------------------------------

``make check-kit-drc-top`` ran in two parts at once: its 30 whole tables through the make target (from 14:35, 96 min, four parts of two threads), and its four tiled tables through the same ``scripts/kit_drc.py`` command line as the target's, in a folder of their own (from 15:27), since the target runs them only after the whole tables; the target's own tiled part was stopped as it began.

.. code-block:: text

   tables 30, tiles 1, runs 30, failed runs 0
   PASS: no marker

   black-box macros: 16
   tables 4, tiles 6, runs 24, failed runs 0
   inside black-box macros, not counted: metal1_pin_Offgrid: 65536
   PASS: no marker

The tiled part took 87 min. The 65,536 offgrid markers set apart are the kit SRAM's own Metal1 pin shapes, 4,096 in each of the 16 SRAMs, as in run 016; the tiles' own lines sum to more, since a tile's window with its halo also reaches into an SRAM beside it, and the total counts each marker once, in the tile whose core holds its centre.
The fill tables were not run, for the reason given in run 016: the layout has no shape on any fill layer, which the check confirms on every run.
This is the first run of all 34 tables on one GDS in one session; run 016 ran them in parts on the same layout.

What this leaves
----------------

- The top is still not signed off: the sign-off command's drc and lvs did not end, alone, in over four hours, and the record check needs a whole run that ends.
- signoff/pending keeps vcu_top:drc and vcu_top:lvs as rows of the tool; their stand-ins now both pass on this layout: the kit's DRC deck (34 tables, no marker outside the kit's SRAM) and the own LVS (the slice, and the top with the slice as a block).
- ``make test-check-lvs-block`` takes 15 minutes and is not part of ``make test-checks``, like ``make test-check-lvs``.
- Weaknesses: those of the LVS stand-in given above; those of the DRC stand-in given in run 016 (markers wholly inside a kit macro's outline are set apart, and a marker of a rule that reaches over 20 um may be lost at a tile's edge).
