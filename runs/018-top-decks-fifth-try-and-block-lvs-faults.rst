Top: the command's DRC and LVS a fifth time, and two faults the LVS stand-in now finds
======================================================================================

.. note::

   Added after run 019: the hours that this record gives to the sign-off command's DRC and LVS of the top came from the project's GDS, which held the cells that the slice shares with the kit's files twice, and each SRAM 113 times its Metal2 shapes; with one copy of each cell both checks passed in about 16 minutes (runs/019).

This run used run 017's build on the same machine, from commit 678f128 (no design file changed since commit 64ceea7); the final files have the same SHA-256 as in run 017 (top GDS 660b12ff664dec6b, slice GDS d494a22dfc6ec2fb).
The slice's sign-off report of run 017 (SIGNOFF PASS, 28 checks, on that same slice GDS) is the one the top's configuration reads.

The command's DRC and LVS at the top
------------------------------------

Two runs of the sign-off command started at 17:07, side by side, with the project's own LVS runs (four to eight threads of the machine's 15) beside them for most of the time:

- a whole run, ``signoff run signoff/vcu_top.toml -j 8 --record`` (build/signoff/vcu_top);
- drc and lvs alone, ``signoff run signoff/vcu_top.toml --only drc,lvs --out build/signoff/top_decks6 -j 4``.

Both first wrote the database's shapes (decks/database.tsv, at once) and then held the GDS to the database in one process at one core, as in runs 014 to 017:

.. list-table::
   :header-rows: 1

   * - step, as seen in the output folders
     - whole run
     - drc and lvs alone
   * - the database's shapes written (decks/database.tsv)
     - 0 min
     - 0 min
   * - the routed shapes written (routing/shapes.tsv)
     - 0 min
     - 1 h 40 min
   * - the routing check's nets written (routing/nets.def), drc's folder begun
     - 1 h 39 min, 1 h 40 min
     - none, 1 h 40 min
   * - the GDS under check written (drc/checked.gds), the kit's deck begun
     - not by 22:15, after 5 h 5 min
     - not by 22:15, after 5 h 5 min

Memory stayed low: at 22:13 the whole run held 3.4 GB and the run alone 1.6 GB, where run 015's grew past 20 GB after four hours.

A 30-second CPU profile of the run alone's busy thread (``perf record`` at 19:33, 2 h 25 min in, in the second long step) put 95.4% of its samples in KLayout's database library and the rest in the C++ runtime under it; the leading functions were KLayout's recursive shape iterator and its instance iterator over touching regions (``RecursiveShapeIterator::is_child_inactive`` 6.5%, ``instance_iterator<TouchingInstanceIteratorTraits>::update_ref`` 6.1%, ``Instances::is_editable`` 4.1%, ``ShapeIterator::advance_shape`` with ``TouchingRegionTag`` 4.1%).
So the step's hours go into the layout database's region queries through the hierarchy, not into the command's own Python around them.
The profile was taken to say what the step does; no part of the command was read or changed.

The whole run's other checks passed as they reached their ends, 23 of them by 22:15:

.. code-block:: text

   PASS  lock, design, size, structure, equiv, bench                 by 38 s
   PASS  coverage, crossings, rtl, parasitics, placement, electrical,
         antenna, slack, corners                                      5921 to 5983 s
   PASS  grid                                                         9277 s
   PASS  clocks, constrained, exceptions, sdc, routing                11547 to 11571 s
   PASS  gatesim (22 of 22 items), macros                             15064 s
   N/A   frozen, rebuilt

Neither run had ended when this record was written; both were left running, and they end with this session at the latest.

LVS stand-in: two faults it did not find
----------------------------------------

Run 017 listed three weaknesses of ``scripts/own_lvs.py --block``, the own LVS of the top with the slice compared by its pins.
Two of them are closed by commit 8ce5690:

- **A slice VSS pin left open at the top.** The kit's deck gives the slice, cut down to its pins, one more pin, its p-well, which the check joins to VSS. The p-well around the slice is the top's VSS through the top's own taps, so the join also joined a slice VSS pin that the top leaves open. Before the join, the check now requires each placement's VSS pins to be on the net of that placement's p-well pin.
- **A via of the top on the slice's metal.** The short check read only the top's metal against the slice's metal on the same layer. It now also reads each cut layer of the top (Via1 to TopVia2, each between the metals listed before and after it in the platform's layer map) against the slice's metal below and above it, outside the pins. A wire of the top on a via of the slice already overlaps the slice's metal that encloses the via, which the metal check reads.

``make test-check-lvs-block`` has two new cases:

.. code-block:: text

   viashort  a 0.1 um square of TopVia1 in the top cell on a Metal5 wire inside the first slice
             shorts     1 wires or vias of the level above touch a block's metal outside its pins
               short into vcu_slice on TopVia1 to Metal5 at (468.997,355.27;469.097,355.37)
             own lvs: FAIL
   open      the top's 144 vias onto the 36 TopMetal1 VSS pin shapes of the first slice taken out
             block      vcu_slice: p-well pin joined, but VSS open at vcu_top/$374820
             block vcu_slice: a placement's VSS pins are not on the net of the p-well around it
             own lvs: FAIL

The script of commit 678f128 passes the ``open`` layout (55 circuits, 18,349 nets, every item matched, 822 s), which shows the weakness was real.
A first form of the ``open`` case took out only the vias on the one VSS strap that carries the pin's label (12 of the 144), and the slice stayed joined through its other eleven straps; the case now reads the VSS pin's shapes from the LEF.
Before the commit, a failure outside the cross-reference, such as this one, also printed that the deck's verdict and the cross-reference disagreed; the two are now judged apart.

``make check-lvs-top`` with the changed script matches the top as in run 017 (from 17:09, deck 832 s, 4 threads; the judging of that run was repeated with ``--report-only`` after the last change to it): 55 circuits, 18,349 nets, 18,164 subcircuits, 936 pins, no short from wires or vias, each slice's VSS pins on its p-well's net.
``make test-check-lvs-block`` on commit 8ce5690 (from 18:16, 27 min, 4 threads) ended in PASS: each of its six cases (swap, short, viashort, open, moved LEF pin, no layer map) failed as it should, and the ``open`` case now prints only its own failure.

DRC stand-in: the reach of the tiled tables
-------------------------------------------

Run 016 listed that a marker of a rule reaching over 20 um could be lost at a tile's edge.
The four tables run in tiles (nwell, nbulay, offgrid, angle) have no such rule: offgrid and angle look at single shapes, and the largest distance in the kit's values for the nwell and nbulay rules is 3.2 um (NBL.c), against the tiles' 20 um halo.
Their net-aware space rules (NW.b and NW.b1, NBL.c and NBL.d) can only see more nets in a tile than in the whole die, never fewer, so a tile can add a marker but not hide one.
The weakness is taken off the list.

The top's LVS with the slice's inside
-------------------------------------

The own LVS of the whole top GDS, the slices' inside included and the SRAM compared by its pins (``scripts/own_lvs.py`` with the options of ``make check-lvs-slice`` and both levels' netlists, 4 threads, from 18:01), extracted the devices by 19:08 and was still extracting the nets at 22:15, at 7.5 GB.
It was left running; run 017's try of the same stopped after 2 h 50 min in the same step.
So the slice's inside at the top is still compared only by the slice's own LVS.

What this leaves
----------------

- The top is still not signed off: the sign-off command's drc and lvs did not end in a fifth try, whole or alone, and the record check needs a whole run that ends. signoff/pending keeps vcu_top:drc and vcu_top:lvs as rows of the tool, with this run's times and profile.
- The LVS stand-in now also fails a slice VSS pin left open at the top and a via of the top on the slice's metal, two of run 017's three weaknesses. It still compares the slice's inside only by the slice's own LVS, and the SRAM's inside by none.
- The DRC stand-in's weakness at tile edges does not apply to its tiled tables; the other weakness of run 016 stands: a marker wholly inside a kit macro's outline is set apart, so a marker of the project's own shapes there (the slice draws Metal5 and TopMetal1 over its SRAMs) would be set apart too. In run 017 every marker set apart was of one rule, metal1_pin_Offgrid, 4,096 in each SRAM.
- ``make test-check-lvs-block`` now takes about half an hour and stays out of ``make test-checks``.
