Hermitcrab-VCU integration
==========================

Hermitcrab-VCU is delivered as one hard block, ``vcu_top``, on IHP SG13G2.
It contains four copies of the hardened slice ``vcu_slice`` and the 16 SRAMs within them.
The block sits between the DSP's error streams, the adjacent precoder, the chip's APB and the chip's TAP and test controller.
Its ports and registers are given in the interface manual, and its floorplan, power grid and sizes in the specification.

Hand-off
--------

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - ``vcu_top`` and ``vcu_slice``, each streamed by KLayout from the level's routed DEF, with the cells taken from the kit's standard-cell and SRAM GDS files and, at the top, from the slice's GDS. Every cell is written once and exactly as its source file draws it, and a cell that two files draw differently stops the step. The SRAM keeps its outline box on layer 189/4. Neither level carries metal fill.
   * - LEF abstracts
     - ``vcu_top`` for the chip's floorplan, and ``vcu_slice``
   * - netlists
     - final routed netlists of ``vcu_top`` and ``vcu_slice``, with the scan chains stitched
   * - Liberty
     - ``vcu_top`` and ``vcu_slice`` at slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C), each corner written in a session of its own from the extracted wires and from constraints without driving cells
   * - SPEF
     - each level at each corner, maximum RC at slow and minimum at fast
   * - constraints
     - one stand-alone SDC for each level and mode, described under Constraints by mode
   * - scan and BIST
     - the chain file ``build/handoff/scan/chains.txt``, written from the final netlists of both levels by ``scripts/scan_chains.py``, and the JTAG and APB vector files beside it (``jtag_vectors.txt``, ``apb_vectors.txt``), all described in the scan and BIST manual
   * - documents
     - this manual, the interface manual and the scan and BIST manual
   * - manifest
     - ``build/handoff/MANIFEST.txt``, with the size and SHA-256 of every file in the hand-off

The views are built and gathered as follows:

.. list-table::
   :header-rows: 1

   * - command
     - builds
   * - ``make signoff``
     - every level from a clean checkout to GDS, the sign-off command at each level, which also extracts the parasitics, and the project's checks
   * - ``make handoff``
     - gathers the GDS, netlists, both levels' LEF and Liberty, the SPEF of both levels and the documents into build/handoff, writes the constraints by mode and the chain file there, and ends with the manifest. It fails if any file is missing or empty.
   * - ``make top-views``
     - the top's LEF and its Liberty view at each corner (``make slice-views`` the slice's)

The top's Liberty views are written in the functional mode.
Shift, capture and BIST are timed inside the block by its own constraints.

Outline and pins
----------------

The block is a rectangle of 3,779.52 by 1,890.00 um, with its origin at the south-west corner.
The four slices, each 912.48 by 1,205.82 um, stand in a row 22.68 um above the south edge, with their west edges at x = 20.16, 962.40, 1,904.64 and 2,846.88 um for ``u_slice0`` to ``u_slice3``.
The top's logic fills the band above them.

Signal pins on the north edge are 0.20 by 0.72 um on Metal4, and those on the west and east edges are 0.72 by 0.20 um on Metal3.
The table gives the range of pin centres as the top's LEF has them, x along the north edge and y along the west and east edges.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - position (um)
   * - ``err_valid[0]``, ``err_ready[0]``, ``err_data[31:0]``
     - north
     - Metal4
     - x 880.32 to 912.00
   * - ``err_valid[1]``, ``err_ready[1]``, ``err_data[63:32]``
     - north
     - Metal4
     - x 1,181.76 to 1,854.72
   * - ``err_valid[2]``, ``err_ready[2]``, ``err_data[95:64]``
     - north
     - Metal4
     - x 1,924.80 to 2,116.80
   * - ``err_valid[3]``, ``err_ready[3]``, ``err_data[127:96]``
     - north
     - Metal4
     - x 2,867.52 to 2,899.20
   * - ``rst_n``, ``clk``
     - north
     - Metal4
     - x 1,878.72 and 1,901.76
   * - ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tdata``, ``m_axis_tlast``, ``m_axis_tuser``
     - east
     - Metal3
     - y 1,294.44 to 1,638.00
   * - ``apb_*``, with ``apb_pclk`` and ``apb_presetn``
     - west
     - Metal3
     - y 1,239.84 to 1,448.16
   * - ``jtag_tck``, ``jtag_trst_n``, ``jtag_tms``, ``jtag_tdi``, ``jtag_tdo``
     - west
     - Metal3
     - y 1,371.72 to 1,387.68
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - west
     - Metal3
     - y 1,239.00 to 1,800.96
   * - ``VDD``, ``VSS``
     - taps near north and south, strap ends on west and east
     - TopMetal2
     - under Power

Each stream's pins lie above its own slice, and no signal pin is on the south edge.

Layers and keep-outs
--------------------

The block uses every routing layer of the kit, Metal1 to TopMetal2.
The top's LEF has an obstruction over the whole outline on each of the seven layers, and the TopMetal2 straps run across the full width, so the chip may route nothing over the block.

The LEF gives no halo.
The block's Metal3, Metal4 and TopMetal2 reach the outline at the signal pins and the strap ends, and its Metal2 and Metal5 come within 0.7 um of it.
The chip must therefore keep its own shapes at the kit's spacing from the outline on every layer.

The block is handed over without metal fill, and its sign-off did not check density.
The chip's fill must meet the kit's density and fill rules across the block, over the SRAMs and beside the TopMetal2 straps included.
The kit's SRAM LEF obstructs Metal1 and Metal3 over the whole macro and Metal2 and Metal4 in parts, and nothing above Metal4.
The SRAM's GDS draws on Metal1 to Metal4 only and carries no no-fill layer, and its datasheet states no fill keep-out.
Inside the block, Metal5 and TopMetal1 straps of the slices and the top's TopMetal2 straps run over the SRAMs.
No keep-out for fill could be determined beyond these, and the density that the block reaches without fill was not measured.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - domain inside the block
   * - ``clk``
     - 120 MHz, or 25 MHz in shift and capture
     - pipelines, register file, flush, memory BIST, and in test mode the APB half of the bridge
   * - ``apb_pclk``
     - 50 MHz
     - APB half of the bridge
   * - ``jtag_tck``
     - up to 20 MHz
     - TAP and its registers

The three clocks are asynchronous to each other, and the chip may derive them from one source or from several.
Every crossing inside the block has its own synchronizer, so the chip needs only to declare the clocks asynchronous.
In test mode the APB half runs on ``clk``, and ``apb_pclk`` may stop.
``jtag_tck`` is needed to set and clear ``test_mode``, and may stop in between.

The chip balances each clock at the block's pin against the insertion delay of the top's Liberty views (``min_clock_tree_path`` and ``max_clock_tree_path``).
The table gives the rising-edge values at an input transition of 0.1 ns (run 022).

.. list-table::
   :header-rows: 1

   * - clock
     - slow, min to max
     - typical, min to max
     - fast, min to max
   * - ``clk``
     - 1.833 to 2.188 ns
     - 1.187 to 1.413 ns
     - 0.817 to 0.997 ns
   * - ``apb_pclk``
     - 0.967 to 1.026 ns
     - 0.621 to 0.663 ns
     - 0.420 to 0.452 ns
   * - ``jtag_tck``
     - 0.645 ns
     - 0.447 ns
     - 0.326 ns

The views give ``jtag_tck`` one insertion delay for both paths.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - assertion
     - release
   * - ``rst_n``
     - asynchronous
     - through a synchronizer in the top and in each slice
   * - ``apb_presetn``
     - asynchronous in the APB half, synchronous in the bridge's core half
     - through a synchronizer
   * - ``jtag_trst_n``
     - asynchronous
     - direct, with ``jtag_tms`` at 1

The resets need no order and no relation to each other.
A reset of one domain alone does what the interface manual, section Resets, states, and at power-up all three are asserted.

After every release of ``rst_n`` the rows are invalid, because an assertion can cut an SRAM write short.
``err_ready`` then stays 0 and the ``flush`` command is refused until a clear or a BIST run has written every row.
The chip's start-up sequence must therefore issue ``clear`` (``CMD`` bit 2) or ``bist`` (``CMD`` bit 3, or the TAP's MBIST register) after each ``rst_n``.
A clear takes about 1,040 cycles of ``clk`` and writes ``P_INIT`` into every diagonal slot.
BIST takes 5,132 cycles of ``clk`` from the start request to ``done``, about 42.8 us at 120 MHz (the scan and BIST manual, section Run time), and leaves every P at 0, so a clear is the usual choice before traffic.

``jtag_tms`` must be 1 when ``jtag_trst_n`` rises.
The TAP has no release synchronizer and acts on the first rising edge of ``jtag_tck``, so a 0 there would take it out of Test-Logic-Reset, out of step with the chip's TAP.

In test mode ``rst_n`` drives the reset of every scanned register that has one directly, and the TAP stays under ``jtag_trst_n``.

Port timing
-----------

The budgets below are the specification's limits.
Each gives the delay outside the block, counted from the clock edge at the block's port registers, and the block meets its share with a clock uncertainty of 250 ps for setup and 50 ps for hold.
Every input is taken as driven by an ``sg13g2_buf_4``, every output as loaded with 20 fF, and every minimum delay outside the block as 0.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
     - left for setup inside
   * - ``err_valid``, ``err_data``, ``err_ready``
     - ``clk``, 8.333 ns
     - 5.4 ns
     - 5.4 ns
     - 2.68 ns
   * - ``m_axis_*``
     - ``clk``, 8.333 ns
     - 3.75 ns
     - 3.75 ns
     - 4.33 ns
   * - ``apb_*``
     - ``apb_pclk``, 20 ns
     - 8 ns
     - 8 ns
     - 11.75 ns
   * - ``jtag_tms``, ``jtag_tdi``, ``jtag_tdo``
     - ``jtag_tck``, 50 ns
     - 20 ns (40%)
     - 20 ns (40%)
     - 29.75 ns
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``, 40 ns
     - 16 ns (40%)
     - 16 ns (40%)
     - 23.75 ns

``jtag_tdo`` changes on the falling edge of ``jtag_tck``, so its share inside the block is half a period shorter.
Every other port, and the functional ports in shift and capture, has 40% of its clock's period each way.

Constraints by mode
-------------------

The hand-off holds one SDC for each level and mode in ``build/handoff/sdc/<level>/<mode>.sdc``.
Each is written from the final timing session and needs no other file.
It holds the clocks, uncertainty, 5% on-chip variation derates, case analysis, exceptions, driving cells, loads and port budgets.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``clk``
     - ``apb_pclk``
     - ``jtag_tck``
   * - ``func``
     - 0
     - 0
     - 8.333 ns (120 MHz)
     - 20 ns
     - 50 ns
   * - ``shift``
     - 1
     - 1
     - 40 ns (25 MHz)
     - not defined
     - 50 ns
   * - ``capture``
     - 1
     - 0
     - 40 ns (25 MHz)
     - not defined
     - 50 ns
   * - ``bist``
     - 0
     - 0
     - 8.333 ns (120 MHz)
     - 20 ns
     - 50 ns

``test_mode`` is set by case analysis on the output of the TAP's SCAN register in the top and on the ``test_mode`` port of the slice, and ``scan_en`` on its port at both levels.
In shift and capture the APB half runs on ``clk``, so ``apb_pclk`` is not a clock there.
The ``bist`` mode times the functional clocks with the March engine running, which the slice's file sets by case analysis on the engine's busy flag.
The top's ``bist`` file equals its ``func`` file.

Each port budget is given against a named register clock pin of its clock (``-reference_pin``), as the block's sign-off constraints choose it at the slow corner, so that the budget follows the block's clock latency at every corner.
The files are meant for the routed netlist with propagated clocks, and recovery, removal and clock-gating checks must be enabled in the timer.
Every file was checked on the final netlist and parasitics to give the sign-off run's worst setup and hold slack within 10 ps, at slow and fast in each mode (run 022).

Power
-----

The block has one supply, VDD at 1.20 V nominal, and VSS.
The top's TopMetal2 straps are 10 um wide and run across the full width, each net every 100 um, VDD from y = 42.68 um to 1,842.68 um and VSS from 92.68 um to 1,792.68 um.
VDD and VSS each enter at five taps on the outermost straps of their net, drawn as 10 by 10 um TopMetal2 pin squares centred on the points below.

.. list-table::
   :header-rows: 1

   * - net
     - edge
     - x (um)
     - y (um)
   * - VDD
     - north
     - 629.92, 1,889.76 and 3,149.60
     - 1,842.68
   * - VSS
     - north
     - 1,259.84 and 2,519.68
     - 1,792.68
   * - VDD
     - south
     - 1,259.84 and 2,519.68
     - 42.68
   * - VSS
     - south
     - 629.92, 1,889.76 and 3,149.60
     - 92.68

The chip's grid must connect to all ten taps, which are the only supply sources in the block's drop analysis.
The LEF also gives a 2 by 10 um pin at both ends of every strap on the west and east edges, but a supply through those ends alone has not been analysed.
Note that each VSS tap lies on the second strap from its edge, behind the outermost VDD strap, so a TopMetal2 connection from beyond the edge cannot reach it without crossing VDD.

Inside the block the static drop is at most 1.6% per rail at the power of the sustained update pass, or 2% at 1.25 times that power, shared as 1.0% in the top and 0.6% in the slices (the specification, section Power).
The drop is proportional to the current, so the figures at 1.25 times are the measured ones scaled by 1.25.
The combined figure is the sum of the two levels' worst figures, which bounds the drop at any cell in a slice.
The chip's own drop to the taps comes on top of this.

.. list-table::
   :header-rows: 1

   * - static drop
     - limit
     - VDD
     - VSS
     - source
   * - top, taps to the slices' pins
     - 1.0%
     - 0.903%
     - 0.610%
     - run 022
   * - slice, its pins to its cells
     - 0.6%
     - 0.068%
     - 0.094%
     - run 022
   * - top and slice, at the workload power
     - 1.6%
     - 0.971%
     - 0.704%
     - run 022
   * - top and slice, at 1.25 times the workload power
     - 2%
     - 1.214%
     - 0.880%
     - run 022, scaled

The power of the sustained update pass, measured by the sign-off command on the routed block in the functional mode at the typical corner, is 184.4 mW, of which the four slices draw 172.0 mW (run 022).

Test
----

``test_mode`` is set through the block's TAP, which the chip chains behind its own.
The TAP's IDCODE carries a manufacturer code that the chip sets through a parameter of ``vcu_top``.
In test mode the chip's test controller drives ``clk`` at 25 MHz, ``rst_n``, ``scan_en`` and ``scan_in[7:0]``, and reads ``scan_out[7:0]``.
The memory BIST is started from the TAP or from APB.
Both are described in the scan and BIST manual.
