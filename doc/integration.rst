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
     - ``vcu_top`` with the slices and SRAMs merged in, each cell once: the slice's cells equal the slice's own GDS, and the kit's cells the kit's files (one box on layer 189/4 of the SRAM, its outline, is left out by the layout writer at both levels)
   * - LEF abstracts
     - ``vcu_top`` for the chip's floorplan, and ``vcu_slice``
   * - netlists
     - final routed netlists of ``vcu_top`` and ``vcu_slice``, with the scan chains stitched
   * - Liberty
     - ``vcu_top`` and ``vcu_slice`` at slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C), each corner written in a session of its own from the extracted wires and from constraints without driving cells
   * - SPEF
     - each level at each corner, maximum RC at slow and minimum at fast
   * - constraints
     - one SDC for each mode: ``func``, ``shift``, ``capture`` and ``bist``
   * - scan and BIST description
     - the scan and BIST manual, with the order and length of every chain from the stitched netlist

The views are built and gathered as follows:

.. list-table::
   :header-rows: 1

   * - command
     - builds
   * - ``make signoff``
     - every level from a clean checkout to GDS, the sign-off command at each level, which also extracts the parasitics, and the project's checks
   * - ``make handoff``
     - gathers the GDS, netlists, both levels' LEF and Liberty, the SPEF of both levels and the constraints by mode into build/handoff, and fails if any is missing
   * - ``make top-views``
     - the top's LEF and its Liberty view at each corner (``make slice-views`` the slice's)

The top's Liberty views are written in the functional mode; shift, capture and BIST are timed inside the block by its own constraints.

Outline and pins
----------------

The block is a rectangle of 3,779.52 by 1,890.00 um.
It uses every routing layer up to TopMetal2, so the chip routes no wire across it.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - position
   * - north
     - ``err_valid[i]``, ``err_ready[i]``, ``err_data[32i+31:32i]``
     - above slice i, slice 0 at the west
   * - north
     - ``clk``, ``rst_n``
     - at the centre
   * - east
     - ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tdata``, ``m_axis_tlast``, ``m_axis_tuser``
     - within the north band, 638.82 um high
   * - west
     - APB, JTAG and scan ports
     - within the north band, 638.82 um high
   * - north and south
     - VDD and VSS taps
     - under Power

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
BIST takes about 5,200 cycles and leaves every P at 0, so a clear is the usual choice before traffic.

``jtag_tms`` must be 1 when ``jtag_trst_n`` rises.
The TAP has no release synchronizer and acts on the first rising edge of ``jtag_tck``, so a 0 there would take it out of Test-Logic-Reset, out of step with the chip's TAP.

In test mode ``rst_n`` drives the resets of every scanned register directly, and the TAP stays under ``jtag_trst_n``.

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
The Liberty views give the block's clock insertion delay, from which the chip balances ``clk`` at the block's pin.

Power
-----

The block has one supply, VDD at 1.20 V nominal, and VSS.
VDD and VSS each enter at five TopMetal2 taps on the north and south edges, at fractions of the width:

.. list-table::
   :header-rows: 1

   * - edge
     - VDD
     - VSS
   * - north
     - 1/6, 1/2 and 5/6
     - 1/3 and 2/3
   * - south
     - 1/3 and 2/3
     - 1/6, 1/2 and 5/6

The chip's grid must connect to all ten taps, which are the only supply sources in the block's drop analysis.
Inside the block the static drop is at most 1.6% per rail at the power of the sustained update pass, or 2% at 1.25 times that power, shared as 0.6% in the slices and 1.0% in the top.
The chip's own drop to the taps comes on top of this.
The power of the sustained update pass, measured by the sign-off command on the routed block, is given with its run in the README's table.

Test
----

``test_mode`` is set through the block's TAP, which the chip chains behind its own.
The TAP's IDCODE carries a manufacturer code that the chip sets through a parameter of ``vcu_top``.
In test mode the chip's test controller drives ``clk`` at 25 MHz, ``rst_n``, ``scan_en`` and ``scan_in[7:0]``, and reads ``scan_out[7:0]``.
The memory BIST is started from the TAP or from APB.
Both are described in the scan and BIST manual.
