KLayout GDS, the top under the extra DRC rules, and release 1.0
================================================================

This run closed the block for hand-off and made release 1.0.
Both levels' GDS is now streamed by KLayout, the slice has an ECO stage, the top is held to the kit's extra DRC rules, the hand-off carries stand-alone constraints, and ``make signoff`` of the release commit passed from a clean checkout.

GDS streamed by KLayout
-----------------------

The layout tool's writer doubled every cell that two of its input files hold (run 019) and dropped the SRAM's outline box on layer 189/4.
``scripts/def_to_gds.py`` (commit 5a49c24) reads the routed DEF with the kit's technology file and fills each placed cell from the kit's own standard-cell and SRAM GDS files and, at the top, from the slice's GDS, once and exactly as its file draws it.
The platform's copy of the SRAM's GDS lacks the 189/4 box that the kit's file has, so the kit's files under ``$PDK_ROOT`` are read.
Since commit 2dcc893 the file carries no dates, and two builds give the same bytes.
``tests/check_def_to_gds.sh`` (in ``make test-checks``) shows the merge refuse a slice without the SRAM's layout and a slice GDS whose ``sg13g2_inv_1`` has one more box (3 passed, 0 failed).

One reading of each new GDS with KLayout's Python module, cell by cell against the kit's files, gave:

.. list-table::
   :header-rows: 1

   * - GDS
     - cells
     - names held twice
     - kit cells equal to the kit's files
     - SRAM box on 189/4
     - Metal2 shapes, flattened
   * - ``vcu_slice`` (8881a11ec010b8d4)
     - 215
     - none
     - 197 of 197
     - ``box (0,0;784480,191340)``, as in the kit's file
     - 1,701,939
   * - ``vcu_top`` (2301d55f39ba5249)
     - 230
     - none
     - 201 of 201
     - the same
     - 7,055,701

Against the writer's GDS of run 019, every cell had the same shapes and instances but the SRAM, which gained its 189/4 box, and the slice's own cell, whose routing shapes came out as paths where the writer wrote boxes, with an XOR of zero on every layer.
The SHA-256 prefixes are those of the release run, which matched the working build.

The slice's ECO stage
---------------------

The slice's routed stage is now ``5_3_routed``, and ``flow/vcu_slice/eco.tcl`` repairs it on the flow's own extraction into ``6_final`` before the views.
On the current slice hold repair resized one buffer ahead of an SRAM's ``A_MEN``, with no change in slack, and the incremental route left no violation:

.. code-block:: text

   eco: 0 inserted, 0 removed, 1 resized, 0 moved, 0 reconnected
   eco: setup slack 0.694 ns before, 0.694 ns after; hold slack 0.094 ns before, 0.094 ns after, extracted

The top's DEF kept its SHA-256 (eda1f97e1c40bc60).

The top under the kit's extra DRC rules
---------------------------------------

``[decks] extra_rules = false`` is gone from the top's configuration.
A drc run of the command on run 019's GDS passed in 4,526 s, and the whole run on the new GDS passed with 30 checks, the drc taking 4,962 s.
The latch-up rules LU.c and LU.c1 take 69 minutes on one core, so ``patience = 4`` stays, with that reason.
The command's log of the extra rules counts three M3.d markers, each a via stack of a slice's pin whose Metal3 the command keeps only partly where it holds the slice as a black box; they lie inside the slice, which the command does not judge there, and the slice's own run, which holds the whole polygon, passes M3.d.

Stand-alone constraints
-----------------------

``scripts/handoff_sdc.py`` writes one SDC for each level and mode from the final timing session with sign-off's parasitics.
Every port budget names its reference pin, so the file follows the clock latency at each corner and needs no other file; resolving the budgets to numbers instead would need a file a corner, since the top's ``clk`` latency is 2.29 ns at slow and 0.97 ns at fast.
``scripts/handoff_sdc_check.py`` times each level with these files alone:

.. list-table:: worst slack in ns, sign-off against the hand-off SDC alone (run 020, ``make checks``)
   :header-rows: 1

   * - level
     - modes
     - corner
     - setup
     - hold
   * - ``vcu_slice``
     - func, bist
     - slow
     - 0.284851 and 0.284851
     - 0.235851 and 0.235851
   * - ``vcu_slice``
     - func, bist
     - fast
     - 2.600024 and 2.590995
     - 0.090715 and 0.090246
   * - ``vcu_slice``
     - shift, capture
     - slow
     - 2.944125 and 2.944125
     - 0.226647 and 0.226647
   * - ``vcu_slice``
     - shift, capture
     - fast
     - 3.433522 and 3.424491
     - 0.054963 and 0.046793
   * - ``vcu_top``
     - func, bist
     - slow
     - 0.618297 and 0.618297
     - 0.249097 and 0.249097
   * - ``vcu_top``
     - func, bist
     - fast
     - 1.888934 and 1.890297
     - 0.075021 and 0.075021
   * - ``vcu_top``
     - shift, capture
     - slow
     - 0.705194 and 0.705194
     - 0.249097 and 0.249097
   * - ``vcu_top``
     - shift, capture
     - fast
     - 2.664516 and 2.660309
     - 0.075021 and 0.075021

All 32 figures agree within 9.0 ps.
At the slow corner, where the files were written, they agree exactly.
At the fast corner the files give up to 9.0 ps less slack, since their reference pins were chosen at the slow corner.
The margin to the 10 ps bound is small, so a later layout may need the files written at both corners.

``tests/check_handoff_sdc.sh`` shows the read-back refuse a sign-off figure moved by 20 ps, a missing figure, a budget changed to 9 ns, the sign-off helper left in and a port that the layout lacks (6 passed, 0 failed).

Release run
-----------

``make signoff`` in a fresh clone of commit 2dcc893 (tag ``v1.0``), with its build folder under /var/cache and 8 threads, passed every step in 104.5 minutes:

.. code-block:: text

   PASS synth (20 s)
   PASS slice-layout (91 s)
   PASS slice-signoff (865 s)
   SIGNOFF PASS vcu_slice: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS top-layout (56 s)
   PASS top-signoff (4059 s)
   SIGNOFF PASS vcu_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   PASS checks (725 s)
   PASS slice-release (0 s)
   SIGNOFF PASS vcu_slice: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS top-release (387 s)
   SIGNOFF PASS vcu_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   PASS handoff (67 s)
   9 passed, 0 failed

The release runs went beside the top's run (slice, 13.5 minutes) and beside the checks (top, 18.5 minutes); the times of their steps are those of the wait.
The top's whole run held it to the kit's extra rules (862 rules, drc 4,055 s); its release run left them out, as the command does over 10,000 cells, and passed in 948 s.
The lock check had nothing to compare in the clone; it passed in the working tree's runs of the same limits files (the slice's whole run and the top's whole run, both with ``--record``, which left runs/signoff.csv as it was but for the slice's wire length).
Both goals on the outline passed (``die_area_um2`` 1.1003e+06 and 7.1433e+06 against 1,100,300 and 7,143,300), with the top's report and flush cycles.

The project's checks passed: scan shift through all 4 slice chains and all 8 top chains, before and after a capture; control outputs known from reset in four states; the JTAG and APB vectors on the final netlists (6 passed, the flipped file refused at its one bit); flat timing (setup 0.163 ns, hold 0.014 ns); port-register skew; channels of 29.76 um without cells; scan wire 2.85% and 3.67%; the hand-off SDC within 10 ps.

.. list-table:: the hand-off's GDS and netlists, from its manifest of 32 files
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - ``gds/vcu_top.gds``
     - 57,949,198
     - 2301d55f39ba52494d90d0213d912d4c9825b910f054debdc7dce3b141875452
   * - ``gds/vcu_slice.gds``
     - 21,633,096
     - 8881a11ec010b8d440a0bfd337ec9d0f3d439a17d01aceb5bf0cf64eb1d385e8
   * - ``netlist/vcu_top.v``
     - 7,884,767
     - 0374a4fee37ace34f559944aa032530adfc992c77c730ae5fca3f20ae798287c
   * - ``netlist/vcu_slice.v``
     - 2,564,740
     - b05a7ef06bc7df610a62d93286eb5d40e0e20ccdc77177a7ce1744f4aa4273fb

The working build gave the same SHA-256 for both GDS files and both DEFs (top eda1f97e1c40bc60, unchanged since run 019; slice 0fa1857c38837855).

Hand-off read back
------------------

Each view of the release's hand-off was read once, by scripts kept outside the project:

.. list-table::
   :header-rows: 1

   * - views
     - read by
     - result
   * - slice LEF and slow Liberty, top netlist, top slow SPEF, top ``func`` SDC
     - OpenROAD's timer, linking ``vcu_top`` with the four slices as the views give them
     - 161,210 instances, 4 slices, worst setup 0.6183 ns and hold 0.2491 ns, as sign-off's slow corner
   * - top LEF and the three top Liberty views
     - OpenROAD
     - ``vcu_top`` 3,779.52 x 1,890.00 um with 387 pins (the 385 ports of the netlist and VDD, VSS), 385 pins and 10 buses in each view
   * - both GDS files
     - KLayout
     - one top cell each, 230 and 215 cells, outlines 3,779.52 x 1,890.00 um and 912.48 x 1,205.82 um
   * - every SDC with its level's SPEF
     - ``make check-handoff-sdc``, above
     - within 10 ps

Not read back: the typical-corner SPEF and Liberty by a timer, the slice's netlist alone, and the documents.

Not run and open
----------------

* The hand-off SDC were checked at the slow and fast corners only.
* Each VSS tap lies on the second TopMetal2 strap from its edge, behind the outermost VDD strap, and TopMetal2 is the top metal, so a chip grid that arrives across the north or south edge reaches VSS only through the strap ends on the west and east edges. The drop analysis takes all ten taps as sources. This was found by reading the layout, not by a run, and is open.
* The SRAMs are compared by their pins in LVS, and the block carries no fill; density was not checked.
* No ATPG patterns or fault coverage figure are produced, and the BIST results are from the simulator.
