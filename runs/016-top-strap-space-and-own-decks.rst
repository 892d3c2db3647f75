Top: TopMetal2 space to the straps, sign-off on the new layout, and own DRC and LVS
===================================================================================

.. note::

   Added after run 019: the hours that this record gives to the sign-off command's DRC and LVS of the top came from the project's GDS, which held the cells that the slice shares with the kit's files twice, and each SRAM 113 times its Metal2 shapes; with one copy of each cell both checks passed in about 16 minutes (runs/019).

Both levels were rebuilt from commit 34f0803 on a new machine (synthesis, slice layout and views, the slice's whole sign-off run, top layout).
The slice's whole run ended in SIGNOFF PASS with 29 checks, as in run 013.

TopMetal2 space to the supply straps
------------------------------------

The kit's ``topmetal2`` rule table on the rebuilt top (the same layout as run 015) gave the six markers of TM2.bR that run 014 had found.
TM2.bR asks for 5 um between TopMetal2 lines where one of them is wider than 5 um over a parallel run of more than 50 um, which is the kit's recommended rule.
Each marker was a signal wire 2.68 um from a 10 um supply strap, over runs of 77 to 934 um:

.. code-block:: text

   edge-pair: (301.6,1235;1236.12,1235)/(1240.341,1237.68;297.379,1237.68)
   edge-pair: (2328.52,1283;2458.2,1283)/(2459.96,1287.68;2326.76,1287.68)

The sign-off command's drc runs the kit's deck, which includes the recommended rules by default, so the top's route step now places a thin blockage on TopMetal2 at the layer's minimum space (2.0 um) beside each long edge of every strap wider than 5 um.
A signal's own minimum space from the blockage then keeps it 5 um from the strap (commit eb00ea9, 74 blockages).
The top was rerouted from its floorplan in 93 s.

.. list-table::
   :header-rows: 1

   * - top
     - run 015 layout
     - commit eb00ea9
   * - TM2.bR markers (kit table ``topmetal2``)
     - 6
     - 0
   * - router violations
     - 0
     - 0
   * - setup and hold slack, flow's extracted estimate
     - 0.683 and 0.075 ns
     - 0.675 and 0.076 ns
   * - TopMetal2 signal wire
     - not recorded
     - 9,454 um

Sign-off of the new layout
--------------------------

``signoff run signoff/vcu_top.toml --record -j 8`` started at 01:28 on the layout of commit eb00ea9.
By 03:18 it had reported:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  structure    7 of 7 items passed, 22 s
   PASS  bench        16 of 16 items passed, 41 s
   PASS  equiv        6 of 6 items passed, 56 s
   PASS  antenna      1 of 1 items passed, 2210 s
   PASS  placement    3 of 3 items passed, 2298 s
   PASS  grid         7 of 7 items passed, 5956 s
   PASS  coverage     3 of 3 items passed, 6468 s
   PASS  crossings    15 of 15 items passed, 6477 s
   PASS  rtl          6 of 6 items passed, 6490 s
   PASS  macros       7 of 7 items passed, 6562 s
   PASS  parasitics   3 of 3 items passed, 6580 s
   PASS  electrical   37 of 37 items passed, 6581 s
   PASS  slack        96 of 96 items passed, 6589 s
   PASS  corners      18 of 18 items passed, 6592 s

From then on its one process held one core at 100% with the children of finished checks left unreaped, as in run 015, and nothing more reported.
The checks that it had not reported were therefore run apart on the same layout (``--only mutants,gatesim,macros,routing,power,ir,clocks,sdc,constrained,exceptions,levels --out build/signoff/top_rest -j 4``, from 04:10).
That run passed all eleven in 15 minutes, where the whole run had not reported routing after three hours:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 364 s
   PASS  macros       7 of 7 items passed, 382 s
   PASS  power        5 of 5 items passed, 485 s
   PASS  ir           2 of 2 items passed, 587 s
   PASS  gatesim      22 of 22 items passed, 608 s
   PASS  constrained  33 of 33 items passed, 656 s
   PASS  clocks       38 of 38 items passed, 656 s
   PASS  exceptions   3 of 3 items passed, 656 s
   PASS  sdc          40 of 40 items passed, 658 s
   PASS  mutants      2 of 2 items passed, 901 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PARTIAL vcu_top (not signed off): 11 passed; not run: ... drc, lvs, ... record

.. list-table:: Figures of the new layout
   :header-rows: 1

   * - figure
     - value
     - source
   * - worst setup slack, slow corner, func and bist
     - 0.618 ns
     - whole run, ``timing/*/sta.tsv``
   * - worst hold slack, fast corner, every mode
     - 0.075 ns
     - whole run, ``timing/*/sta.tsv``
   * - static drop, VDD
     - 0.903% (10.84 mV)
     - top_rest
   * - power of the update pass
     - 185.05 mW, slices 171.96 mW of it
     - top_rest
   * - signal wire, vias
     - 2,198,261 um, 170,405
     - top_rest
   * - mutants caught, all and control
     - 86.7% and 90.0%
     - top_rest

So every check of the top but drc, lvs and the record has passed on this layout, the first two in the whole run and the rest apart.
The record check needs a whole run that ends, and ``runs/signoff.csv`` keeps run 014's figures for the top.

DRC and LVS in the whole run
----------------------------

As in runs 014 and 015, the whole run first held the GDS to the database.
It wrote the database's shapes at once (decks/database.tsv, 161,210 instances), began drc's folder at 1 h 51 min and had not written the GDS under check (drc/checked.gds) or begun lvs's folder by 05:55, after 4 h 27 min, when this record was written; it was left running.
The machine was otherwise busy with the kit's DRC and the own LVS for most of the run, so these times are no measure of the command alone, but in run 015 the same step ran for over six hours.
The command's help gives 20 minutes for a 3 x 3 mm die with the main rules; the top is 3,779.52 x 1,890 um.
DRC and LVS of the top therefore stand in ``signoff/pending`` as rows of the tool, with the project's own checks below standing in.

The kit's DRC as an own check
-----------------------------

The kit's DRC deck was run on the top's GDS of commit eb00ea9 with its main rules and no density rules, as the release of a block of over 10,000 cells is held, in three parts:

* 29 rule tables on the whole GDS, through the kit's runner with four parts (``run_drc.py --mp=4 --disable_extra_rules --no_density``): 1 h 33 min, at most 2.3 GB for one part, no marker in any of the 157 rule categories.
* The ``topmetal2`` table alone, as above: 9 min 20 s, no marker.
* nwell, nbulay, offgrid and angle in six tiles of 1,260 x 945 um with a halo of 20 um, through ``scripts/kit_drc.py`` (commits fbc5858 to 3d38d94), five or six tile runs at a time of 6 to 27 min each.

The nwell table had passed 41 GB on the whole GDS after 53 minutes, still in the kit's derivation of the wells' connectivity, and was stopped there; in tiles it needed about 3.5 GB a run.
The result of the tiled tables, from their reports:

.. code-block:: text

   black-box macros: 16
   tables 4, tiles 6, runs 24, failed runs 0
   inside black-box macros, not counted: metal1_pin_Offgrid: 65536
   PASS: no marker

The 65,536 grid markers are 4,096 in each of the 16 SRAMs, on the Metal1 pin shapes of the kit's own macro (for example at x = 760.529 um in the macro, 4 nm off the 5 nm grid).
The kit's deck evaluates the grid on each placement, so it reports them in the slice's cell, and the script counts a marker as the macro's when it lies wholly inside the macro's outline.
The sign-off command takes the kit's macros as black boxes, and it passed the slice, with the same four SRAMs, in this session.

The three fill tables (activfiller, gatpolyfiller, metalnfiller) were not run to the end.
Each of their rules checks a fill layer against a drawn layer, and the kit's own layer counts in every tile gave 0 polygons on all 14 fill layers, so they have nothing to mark.
Run anyway, five tiles of activfiller held 4 to 14 GB each in memory and up to 20 GB with swap, and had not finished their first rule after 50 minutes; they were stopped.
``make check-kit-drc-top`` now runs the 30 whole and 4 tiled tables, and fails if the layout has any fill shape while the fill tables are left out.
That target was written after these runs and has not been run whole; its test (``make test-check-kit-drc``) passes. The test failed the script's first version, which reported a table that the kit does not have as clean.

Weaknesses of this stand-in: markers on the project's own shapes wholly inside a kit macro's outline would be counted as the macro's (the router keeps its wires out of the SRAMs' obstructions), and a tile's marker of a rule with a reach over 20 um would be lost at the tile's edge.

Own LVS
-------

``scripts/own_lvs.py`` (commit c2dc1c8) writes a SPICE schematic from the final Verilog netlists, with the kit's CDL of the cells and the SRAM read from the kit, and runs the kit's KLayout LVS deck (sg13g2.lvs, deep mode) on the GDS, included unchanged by a small deck that flattens the layout's device-less circuits (fillers, via cells) after extraction and compares the SRAM by its pins.
The kit's deck does not match the kit's own SRAM layout to its own CDL (in its cells RSC_IHPSG13_WLDRVX8 and RSC_IHPSG13_CDLYX1_DUMMY), so the inside of the SRAM is not compared.

On the slice every one of its 55 circuits matched, the slice's own with 14,993 nets, 14,619 subcircuits and 271 pins, in 10 min 10 s at 1.2 GB.
Its test (``make test-check-lvs``) fails the slice's layout against its netlist with the nets of pins A1 and B1 of one gate swapped and against its netlist with one inverter left out, and fails as not run on a missing layout and on a cell that the kit lacks.
The top's run (``scripts/own_lvs.py`` on the top's GDS with the top's and the slice's final netlists, from 03:27) had extracted the devices by 04:40 and was still extracting the nets at 05:55, at 6.2 GB and growing by about 1 GB in ten minutes, so its result is not known.

The project's checks
--------------------

``make -k checks`` on the final layout, with the whole run's parasitics of the top and the slice's own, from 04:31:

.. list-table::
   :header-rows: 1

   * - check
     - run 013
     - run 016
   * - flat timing, worst setup and hold over the modes
     - 0.163 and 0.020 ns
     - 0.163 and 0.014 ns
   * - scan shift through every chain of both levels, capture with reset
     - pass
     - pass
   * - four-state reset check of the top
     - pass
     - pass
   * - port-register skew, channels, scan wire (top)
     - pass, 3.67%
     - pass, 3.67%
   * - stricter antenna deck, slice and top
     - no marker
     - no marker

What this leaves
----------------

- signoff/pending lists vcu_top:drc and vcu_top:lvs as rows of the tool, with the own checks above standing in; the row for the record check is not needed while no whole run ends, and the record keeps run 014's figures.
- The top is therefore not signed off, and no SIGNOFF PASS of the top exists.
- ``make check-kit-drc-top`` has not been run whole; its 34 tables ran in the parts above on the same GDS.
- The own LVS of the top had not ended when this record was written, so vcu_top:lvs has no complete stand-in yet; only the slice has matched.
- Weaknesses: the own DRC sets apart any marker wholly inside a kit macro's outline and may lose a marker of a rule that reaches over 20 um at a tile's edge; the own LVS does not compare the SRAM's inside; the fill tables were not run, on the grounds given above.
