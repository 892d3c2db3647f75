Hermitcrab-VCU scan and memory BIST
===================================

Hermitcrab-VCU has full scan on its core clock and a March C- memory BIST on each of its 16 SRAMs.
The chip's test controller drives the scan ports, and the chip's TAP reaches the block's own TAP, which sets test mode and starts and reads the memory BIST.
The memory BIST can also be run from the APB registers.
Ports and registers are described in full in the interface manual.

Test mode
---------

``test_mode`` is the one bit of the TAP's SCAN data register.
It is set through JTAG, so the test controller needs only ``scan_en``, ``scan_in`` and ``scan_out`` besides the clock and reset.
It is 0 after ``jtag_trst_n`` and in Test-Logic-Reset, and nothing else clears it.

.. list-table::
   :header-rows: 1

   * - function
     - in test mode
     - purpose
   * - clock of the APB half of the bridge
     - ``clk``, through a ``vcu_clock_mux``
     - every scanned flip-flop shifts and captures on ``clk``
   * - reset synchronizers
     - bypassed, so ``rst_n`` drives every reset but the TAP's directly
     - the tester controls every reset
   * - SRAM read data
     - forced to zero in each SRAM wrapper
     - no capture sees the contents of an array
   * - TAP and its registers
     - not scanned, reset only by ``jtag_trst_n``
     - ``test_mode`` holds through shift and capture, whatever ``rst_n`` does

The reset bypass and the forced SRAM outputs follow *Hybrid compression and logic BIST flow*, section 2.2, on resets that the tester controls and on masking sources of unknown values, and section 2.1, on keeping memory outputs out of the captured response.
The forced zero is the constant masking of memory outputs in *Logic BIST coverage and test time*, section Answer, step 5.

The clock mux is a plain cell without glitch protection, because ``test_mode`` is static in every mode.
A change of ``test_mode`` can therefore glitch the clock of the APB half.
The first scan load overwrites whatever that leaves, and after test mode the block must be reset before functional use.

To enter test mode:

#. Reset the TAP (``jtag_trst_n`` low, then high with ``jtag_tms`` at 1).
#. Load the instruction SCAN and shift 1 into its data register, as given under TAP sequences.
   ``test_mode`` is set at Update-DR.
#. Run ``clk`` at 25 MHz, hold ``rst_n`` high, and start shifting.

``jtag_tck`` may stop once ``test_mode`` is set, and ``apb_pclk`` is not used in test mode.
To leave test mode, shift 0 into the SCAN register or reset the TAP, then assert ``rst_n`` and ``apb_presetn``.
After ``rst_n`` every row is invalid, so a clear or a BIST run must follow before error samples are accepted.

Scan ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - shift and capture clock, 25 MHz (40 ns)
   * - ``rst_n``
     - in
     - 1
     - reset of every scanned register, held at 1 during shift
   * - ``scan_en``
     - in
     - 1
     - 1 to shift and 0 to capture, and the test enable of every clock gate
   * - ``scan_in``
     - in
     - 8
     - chain inputs, bit j for top chain j
   * - ``scan_out``
     - out
     - 8
     - chain outputs, bit j for top chain j

Scan inputs and outputs have 40% of the period each way, 16 ns of the 40 ns.
Each slice has the ports ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]`` and ``test_mode``, which the top connects.

Chains
------

Every flip-flop except those of the TAP is a scan flip-flop.
Every clock gate is an ``sg13g2_slgcp_1`` with its test enable on ``scan_en``, so every gated clock runs during shift.

Each slice has four chains.
Slice chain k takes the k-th quarter of the slice's flip-flops counted by position from the west, in placement order, down one half of its region and back up the other, so that it starts and ends at the slice's north edge.
A lockup latch (``sg13g2_dllrq_1``) at the slice's ``scan_out`` pin ends each slice chain.

The top has eight chains, and chain j serves slice j div 2:

#. ``scan_in[j]``
#. top flip-flops from the west end of the band eastwards to that slice's column, in placement order
#. slice chain 2(j mod 2) of that slice, with its lockup latch
#. slice chain 2(j mod 2) + 1, with its lockup latch
#. top flip-flops back westwards, ending on a flip-flop on ``clk`` with a reset
#. ``scan_out[j]``.

Each chain thus starts and ends in a flip-flop of the top near the west end of the band, which gives the wires to the west pins a full cycle, and ``scan_out`` is known from reset on.
Each slice's ``scan_in`` pins are driven through an AND gate with ``scan_en``, so they are 0 outside shift, as the RTL ties them.
The top's flip-flops are shared out among the chains so that the eight are within 5% of each other in length, as the slice chains are among themselves.
A further lockup latch stands wherever a chain passes between flip-flops on the ``clk`` branch and flip-flops on the muxed APB branch.
A lockup latch is transparent while ``clk`` is low, so the data launched at a rising edge reach the next segment half a cycle later, which covers the clock skew between the slices, the top and the two branches.

The test time of a pattern set is set by the longest chain, since every pattern shifts for its length and shorter chains wait.
The chains are therefore balanced, as *Logic BIST coverage and test time*, section Key points, item 3, and section Answer, step 1, and *Hybrid compression and logic BIST flow*, section 2.2, recommend.
At 25 MHz, N patterns on chains of length L take about (N + 1) L + N cycles of 40 ns.

The lengths below count flip-flops, which are the shift cycles, and the latches separately.
They come from the stitched netlists of runs 007 and 008, whose chain reports also give the exact order of each chain.

.. list-table:: Slice chains
   :header-rows: 1

   * - chain
     - ``scan_in``
     - ``scan_out``
     - region
     - flip-flops
     - lockup latches
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - first quarter from the west
     - 503
     - 1
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - second quarter
     - 504
     - 1
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - third quarter
     - 504
     - 1
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - fourth quarter
     - 504
     - 1

.. list-table:: Top chains
   :header-rows: 1

   * - chain
     - slice chains
     - top flip-flops
     - lockup latches
     - length
   * - 0
     - slice 0, chains 0 and 1
     - 587
     - 2
     - 1594
   * - 1
     - slice 0, chains 2 and 3
     - 587
     - 4
     - 1595
   * - 2
     - slice 1, chains 0 and 1
     - 587
     - 4
     - 1594
   * - 3
     - slice 1, chains 2 and 3
     - 587
     - 4
     - 1595
   * - 4
     - slice 2, chains 0 and 1
     - 587
     - 4
     - 1594
   * - 5
     - slice 2, chains 2 and 3
     - 587
     - 2
     - 1595
   * - 6
     - slice 3, chains 0 and 1
     - 587
     - 2
     - 1594
   * - 7
     - slice 3, chains 2 and 3
     - 588
     - 2
     - 1596

Two latches in each top chain are those at the slice's ``scan_out`` pins, and the branch crossings add the rest.

Shift and capture
-----------------

Shift and capture both run ``clk`` at 25 MHz.
``scan_en`` is 1 for shift and 0 for capture.
``rst_n`` must stay high during shift, because it resets the scanned registers directly, and a pattern may pulse it in capture.
Capture runs at the shift frequency, so the patterns target static faults.

No capture sees an SRAM's contents, and the SRAMs' functional inputs are observed by neither scan nor memory BIST, which drives the macros through their BIST ports.
Faults on the paths from the address and write registers into those inputs are left to a functional test, for example a ``row_write`` and ``row_read`` through APB after a clear.

Memory BIST
-----------

Each slice runs March C- on its four SRAMs in parallel, through their BIST ports, one operation a cycle at 120 MHz.
A comparator and a sticky fail flag stand beside each SRAM.
Here 0 and 1 are the all-zero and all-one 64-bit words.

.. list-table::
   :header-rows: 1

   * - element
     - address order
     - operations
     - cycles
   * - 1
     - up
     - w0
     - 512
   * - 2
     - up
     - r0, w1
     - 1,024
   * - 3
     - up
     - r1, w0
     - 1,024
   * - 4
     - down
     - r0, w1
     - 1,024
   * - 5
     - down
     - r1, w0
     - 1,024
   * - 6
     - up
     - r0
     - 512

The elements take 5,120 cycles.
Before them the streams are held and the pipelines drain for 12 cycles, a running flush is stopped after the rows already read, and ``A_MEN`` and ``A_BIST_MEN`` stay low for one cycle before and after each change of ``A_BIST_EN``.
With the comparators' latency, a run on an idle block takes about 5,200 cycles of ``clk``, or 43 us.
BIST must run with ``test_mode`` at 0, since in test mode the wrappers force the read data to zero and every read of ones fails.
Afterwards every row is zero and ``rows_valid`` is 1.
Every P is then 0, so normalized steps are zero until P grows, and a clear is the usual start for traffic.

Results
~~~~~~~

Each SRAM has one fail bit, set if any of its reads differed from the expected word.
The run passes when it is done and no fail bit is set.

.. list-table:: Fail bit of SRAM q in slice s
   :header-rows: 1

   * - slice
     - SRAM0
     - SRAM1
     - SRAM2
     - SRAM3
   * - 0 (west)
     - 0
     - 1
     - 2
     - 3
   * - 1
     - 4
     - 5
     - 6
     - 7
   * - 2
     - 8
     - 9
     - 10
     - 11
   * - 3 (east)
     - 12
     - 13
     - 14
     - 15

The fail bit is bit 4s + q of ``BIST_RESULT`` and bit 4s + q + 2 of the MBIST register.
In each slice SRAM0 is the northernmost and SRAM3 the southernmost, and SRAM q holds slots 2q and 2q + 1 of every row.

From APB
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - step
     - access
     - expected
   * - 1
     - write 0x0000_0008 to ``CMD`` (0x008)
     - no ``apb_pslverr``, which would mean a clear, BIST run or row access in progress
   * - 2
     - read ``STATUS`` (0x00C) until bit 3 (``bist_busy``) is 0
     -
   * - 3
     - read ``BIST_RESULT`` (0x0C0)
     - bit 16 (``done``) is 1, bit 17 (``pass``) is 1, bits 15:0 are the fail bits

``BIST_RESULT`` is cleared when a run starts and by ``rst_n``.

From JTAG
~~~~~~~~~

#. Load the instruction MBIST.
#. Shift the 18-bit MBIST register with bit 0 at 1 and the rest at 0.
   The run starts at Update-DR.
#. Wait in Run-Test/Idle for at least 50 us (1,000 cycles of ``jtag_tck`` at 20 MHz), or poll as in the next step until ``done`` is 1.
#. Shift the MBIST register again with ``jtag_tdi`` at 0.
   ``jtag_tdo`` gives ``done``, then ``busy``, then fail bits 0 to 15.

Update-DR starts a run whenever bit 0 of the shifted value is 1, so results must always be read with 0 in bit 0.
A start that arrives while BIST runs is ignored.
The run passes when ``done`` is 1, ``busy`` is 0 and every fail bit is 0.

TAP sequences
-------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register.
Registers shift least significant bit first, ``jtag_tdi`` and ``jtag_tms`` are sampled on the rising edge of ``jtag_tck``, and ``jtag_tdo`` changes on the falling edge.
The sequences start and end in Run-Test/Idle, and each ``jtag_tms`` value is for one rising edge.

.. list-table::
   :header-rows: 1

   * - action
     - ``jtag_tms``
     - ``jtag_tdi``
     - state reached
   * - reset, with ``jtag_trst_n`` pulsed low
     - 1 while ``jtag_trst_n`` rises, then 0
     -
     - Test-Logic-Reset (IDCODE), then Run-Test/Idle
   * - load instruction
     - 1, 1, 0, 0, then 0, 0, 0, 1, then 1, 0
     - the code, bit 0 first, on the four edges in Shift-IR
     - Update-IR, then Run-Test/Idle
   * - shift n data bits
     - 1, 0, 0, then n - 1 zeros and a 1, then 1, 0
     - the data, bit 0 first, on the n edges in Shift-DR
     - Update-DR, then Run-Test/Idle

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - ``jtag_tdi`` in Shift-IR
     - data register
   * - SCAN
     - 1001
     - 1, 0, 0, 1
     - 1 bit, ``test_mode``
   * - MBIST
     - 1000
     - 0, 0, 0, 1
     - 18 bits: [0] ``done``, [1] ``busy``, [17:2] fail bits on capture, start on update if bit 0 is 1

While an instruction is shifted, ``jtag_tdo`` gives 1, 0, 1, 0, the value 0101 that Capture-IR loads, which checks the path through the TAP.
``jtag_tms`` must be 1 when ``jtag_trst_n`` rises, because the TAP acts on the first rising edge of ``jtag_tck`` after the reset.
