Hermitcrab-VCU scan and memory BIST
===================================

Hermitcrab-VCU has full scan on its core clock and a March C- memory BIST on each of its 16 SRAMs.
The chip's test controller drives the scan ports, and the chip's TAP reaches the block's own TAP, which sets test mode and starts and reads the memory BIST.
The memory BIST can also be run from the APB registers.
Ports and registers are described in full in the interface manual.
Every sequence in this manual is given at the ports of ``vcu_top``; the access through the chip's own TAP and pads is added by the chip.

Test mode
---------

``test_mode`` is the one bit of the TAP's SCAN data register.
It is set through JTAG, so the test controller needs only ``scan_en``, ``scan_in`` and ``scan_out`` besides the clock and reset.
It is 0 after ``jtag_trst_n`` and in Test-Logic-Reset, and nothing else clears it.
It cannot be set from APB.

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

#. Hold ``clk``, ``apb_pclk`` and ``scan_en`` at 0 and ``rst_n`` at 1.
#. Apply the JTAG sequence *Setting test_mode* under TAP sequences.
   ``test_mode`` is set at the first Update-DR and read back as 1 by the second shift.
#. Run the scan sequence under Shift and capture.

``jtag_trst_n`` must stay at 1 for as long as test mode is needed, because it clears ``test_mode``.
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
     - reset of every scanned register that has one, held at 1 during shift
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
A lockup latch is transparent while ``clk`` is low, so the data launched at a rising edge pass it at the falling edge and reach the next segment before the next rising edge, which covers the clock skew between the slices, the top and the two branches.
No chain inverts: every cell holds the bit as it was shifted in at ``scan_in``.

The test time of a pattern set is set by the longest chain, since every pattern shifts for its length and shorter chains wait.
The chains are therefore balanced, as *Logic BIST coverage and test time*, section Key points, item 3, and section Answer, step 1, and *Hybrid compression and logic BIST flow*, section 2.2, recommend.

The lengths below count flip-flops, which are the shift cycles, and the latches separately.
They are those of the chain file of the final netlists, and they add up to every scan flip-flop of both netlists (4,719 in the top and 2,015 in each slice).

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
     - 589
     - 2
     - 1,596
   * - 1
     - slice 0, chains 2 and 3
     - 590
     - 4
     - 1,598
   * - 2
     - slice 1, chains 0 and 1
     - 590
     - 4
     - 1,597
   * - 3
     - slice 1, chains 2 and 3
     - 590
     - 4
     - 1,598
   * - 4
     - slice 2, chains 0 and 1
     - 590
     - 4
     - 1,597
   * - 5
     - slice 2, chains 2 and 3
     - 590
     - 2
     - 1,598
   * - 6
     - slice 3, chains 0 and 1
     - 590
     - 2
     - 1,597
   * - 7
     - slice 3, chains 2 and 3
     - 590
     - 2
     - 1,598

Two latches in each top chain are those at the slice's ``scan_out`` pins, and the branch crossings add the rest.

Chain file
~~~~~~~~~~

The order of every chain is given in the chain file, which is generated from the final netlists of both levels by ``scripts/scan_chains.py`` with the option ``--chains``::

   python3 scripts/scan_chains.py build/vcu_top/6_final.v build/vcu_slice/6_final.v --top vcu_top \
     --chains build/handoff/scan/chains.txt

It is delivered in the hand-off as ``build/handoff/scan/chains.txt``.
The script follows each chain from its ``scan_in`` bit through buffers, inverters, the slices' scan-input gates and the slices' own chains to its ``scan_out`` bit.
It writes nothing and fails if a chain is broken or forks.
The file opens with comment lines (``#``) that name the netlists.
Each chain then has a header line, one line for each cell from ``scan_in`` to ``scan_out``, and a closing line ``end chain J``.

.. list-table::
   :header-rows: 1

   * - line
     - fields
   * - header
     - ``chain J scan_in[J] scan_out[J] length L lockup_latches N inverted I``
   * - column names
     - ``position kind cell inverted instance``
   * - cell
     - position from ``scan_in`` (1 to L, ``-`` for a lockup latch, which takes no shift cycle), ``flop`` or ``lockup``, the library cell, 1 if the cell holds the complement of the bit shifted in, and the instance path

A path inside a slice starts with the slice's instance, ``u_slice0`` to ``u_slice3``, and a slash, followed by the instance name in the slice's netlist (for example ``u_slice0/scan_lockup_0_0``).
Instance names keep the netlist's characters (brackets, dots and ``$``) without the escape.

Shift and capture
-----------------

Shift and capture both run ``clk`` at 25 MHz.
``scan_en`` is 1 for shift and 0 for capture.
``rst_n`` must stay high during shift, because it resets the scanned registers directly, and a pattern may pulse it in capture.
Capture runs at the shift frequency, so the patterns target static faults.

No capture sees an SRAM's contents, and the SRAMs' functional inputs are observed by neither scan nor memory BIST, which drives the macros through their BIST ports.
Faults on the paths from the address and write registers into those inputs are left to a functional test, for example a ``row_write`` and ``row_read`` through APB after a clear.

Timing
~~~~~~

The shift and capture constraints time ``scan_in`` and ``rst_n`` as arriving up to 16 ns (40% of the period) after a rising edge of ``clk``, and ``scan_out`` as needed 16 ns before the next rising edge.
``scan_en`` is held constant in each mode's constraints, so no change of it is timed.
Every tester cycle is 40 ns long and is timed as follows.

.. list-table::
   :header-rows: 1

   * - signal
     - in each 40 ns cycle
   * - ``scan_en``, ``scan_in``, ``rst_n`` and the other inputs
     - change at 0 ns and hold for the cycle
   * - ``scan_out``
     - strobed at 25 ns
   * - ``clk``
     - 0 until 30 ns and 1 from 30 ns to 40 ns in a cycle that pulses it, and 0 throughout otherwise

Inputs that change at 0 ns thus arrive 10 ns after the previous rising edge and 30 ns before the next.
``scan_out`` is valid from 24 ns after a rising edge, which is 14 ns into the next cycle, until the following rising edge at 30 ns, so the strobe at 25 ns reads the value before that cycle's pulse.
The pulse of a cycle takes the inputs of the same cycle.

Sequence
~~~~~~~~

L is the length of the longest chain, 1,598.
A load drives each chain's bits from the last position to the first, so that in cycle i of a load ``scan_in`` carries the bit for position L - i + 1 of the longest chain.
For chain j of length L\ :sub:`j` the first L - L\ :sub:`j` cycles of a load carry fill bits, which leave the chain.
Unloading shifts the captured response out in the same cycles as the next load shifts in, and in cycle i ``scan_out[j]`` gives the response of position L\ :sub:`j` - i + 1, so only the first L\ :sub:`j` cycles of chain j are compared.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
     - ``scan_en``
     - ``rst_n``
     - ``clk``
     - ``scan_in``
     - ``scan_out``
   * - reset
     - 1
     - 0
     - 0
     - no pulse
     - 0
     - not strobed
   * - shift on
     - 1
     - 1
     - 1
     - no pulse
     - 0
     - not strobed
   * - load pattern 1
     - L
     - 1
     - 1
     - a pulse each
     - pattern 1
     - not compared
   * - shift off
     - 1
     - 0
     - 1
     - no pulse
     - 0
     - not strobed
   * - capture
     - 1 or more
     - 0
     - 1, or 0 in a cycle without a pulse
     - a pulse in each cycle with ``rst_n`` at 1
     - 0
     - not strobed
   * - shift on
     - 1
     - 1
     - 1
     - no pulse
     - 0
     - not strobed
   * - unload pattern k, load pattern k + 1
     - L
     - 1
     - 1
     - a pulse each
     - pattern k + 1
     - response of pattern k
   * - unload the last pattern
     - L
     - 1
     - 1
     - a pulse each
     - 0
     - response of the last pattern

The steps from shift off to the next load repeat for every pattern.
The cycles without a pulse on either side of the capture give ``scan_en``, whose change is not timed, a whole period to settle across its buffer tree.
A capture cycle that holds ``rst_n`` at 0 resets every scanned register that has a reset directly, and ``test_mode`` holds through it.
The reset step at the start is optional, and it sets every flip-flop that has a reset, the last of each chain among them, so that ``scan_out`` is known before the first pulse.
N patterns take (N + 1) L + 3N + 2 cycles, or about 1,601 cycles (64 us) a pattern at 25 MHz.

The diagram shows the end of a load, the capture and the start of the next load.
Cycles are numbered within a load, and the ``scan_in`` and ``scan_out`` rows give the position of the longest chain whose bit is driven or strobed in the cycle.

::

   cycle      |   L-1   |    L    |   off   | capture |   on    |    1    |    2    |
   clk        _______/~\_______/~\_________________/~\_________________/~\_______/~\_
   scan_en    ~~~~~~~~~~~~~~~~~~~~\___________________/~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
   rst_n      ~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
   scan_in    |    2    |    1    |    0    |    0    |    0    |    L    |   L-1   |
   scan_out   |    2    |    1    |         |         |         |    L    |   L-1   |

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

BIST must run with ``test_mode`` at 0, since in test mode the wrappers force the read data to zero and every read of ones fails.
Afterwards every row is zero and ``rows_valid`` is 1.
Every P is then 0, so normalized steps are zero until P grows, and a clear is the usual start for traffic.

Run time
~~~~~~~~

A run on an idle block takes 5,132 cycles of ``clk``, or 42.8 us at 120 MHz, from the clock edge that takes the start request to the edge that sets ``BIST_RESULT.done``.

.. list-table::
   :header-rows: 1

   * - part
     - cycles
   * - start: the quiesce sequencer and the top's start register, up to the edge at which the slices sample ``bist_start``
     - 2
   * - slice: its input register, up to the March engine's start
     - 1
   * - slice: entry, ``A_BIST_EN`` rises with ``A_MEN`` and ``A_BIST_MEN`` low in the cycle before, at and after it
     - 3
   * - slice: the six elements, 10 operations on each of 512 addresses
     - 5,120
   * - slice: exit, the last compare, then ``A_BIST_EN`` falls under the same rule
     - 3
   * - slice: its output register, then the top's status register, which samples ``bist_done``
     - 2
   * - result: ``BIST_RESULT``
     - 1
   * - total
     - 5,132

The rows marked slice make up the slice's own run time, which the interface manual, section Ports of vcu_slice, gives under ``bist_done``.

While a report runs, the pipelines must first drain for up to 12 cycles and a running flush is stopped after the rows already granted, which adds to the time.
A start from APB also passes the bridge's handshake, and a start from JTAG passes a two-flop synchronizer into ``clk``, whose ``done`` returns through another into ``jtag_tck``.

The simulator measured the same figures on the RTL.
The TAP vector bench counts 5,132 cycles from the request to ``done`` in each of its four replays, from JTAG and APB with sound and faulty SRAMs, and the unit bench of the March engine counts 5,126 cycles from its start to its ``done``, which are the entry, the elements and the exit.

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
Each macro keeps its RTL instance path in the final netlists, for example ``u_slice2/g_sram[1].u_sram.u_macro`` for SRAM1 of slice 2.

From APB
~~~~~~~~

The sequence starts after ``rst_n`` and ``apb_presetn`` have been released and before any command, with ``clk`` at 120 MHz and ``apb_pclk`` at 50 MHz.
``test_mode`` must be 0, so the TAP must have been reset by ``jtag_trst_n`` or be in Test-Logic-Reset.
Every transfer must end without ``apb_pslverr``.
A step that reads compares the bits under its mask with the read data.
The poll repeats the read of ``STATUS`` until ``bist_busy`` (bit 3) is 0.
The fault run is described under Vector files.

.. generated by scripts/tap_vectors.py: apb

.. list-table::
   :header-rows: 1
   :widths: 6 36 14 32 14

   * - step
     - access
     - write data
     - read data
     - mask
   * - 1
     - read ``ID`` (0x000)
     -
     - 0x5643_0100
     - 0xFFFF_FFFF
   * - 2
     - read ``STATUS`` (0x00C)
     -
     - 0x0000_0000
     - 0x0000_00FF
   * - 3
     - write ``CMD`` (0x008)
     - 0x0000_0008
     -
     -
   * - 4
     - read ``STATUS`` (0x00C)
     -
     - 0x0000_0008
     - 0x0000_0008
   * - 5
     - read ``STATUS`` (0x00C) until it matches
     -
     - 0x0000_0000
     - 0x0000_0008
   * - 6
     - read ``BIST_RESULT`` (0x0C0)
     -
     - 0x0003_0000, fault run 0x0001_1048
     - 0xFFFF_FFFF
   * - 7
     - read ``STATUS`` (0x00C)
     -
     - 0x0000_0020
     - 0x0000_00FF

.. end of generated text

``BIST_RESULT`` is cleared when a run starts and by ``rst_n``.
A ``bist`` command is refused with ``apb_pslverr`` while a clear, BIST run or row access is in progress.

From JTAG
~~~~~~~~~

#. Load the instruction MBIST.
#. Shift the 18-bit MBIST register with bit 0 at 1 and the rest at 0.
   The run starts at Update-DR.
#. Wait in Run-Test/Idle for at least 50 us (1,000 cycles of ``jtag_tck`` at 20 MHz).
#. Shift the MBIST register again with ``jtag_tdi`` at 0.
   ``jtag_tdo`` gives ``done``, then ``busy``, then fail bits 0 to 15.

Update-DR starts a run whenever bit 0 of the shifted value is 1, so results must always be read with 0 in bit 0.
A start that arrives while BIST runs is ignored.
The run passes when ``done`` is 1, ``busy`` is 0 and every fail bit is 0.
The sequence *Starting MBIST and reading its result* under TAP sequences gives every cycle, with a read while the run is busy.

TAP sequences
-------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register.
Registers shift least significant bit first, ``jtag_tdi`` and ``jtag_tms`` are sampled on the rising edge of ``jtag_tck``, and ``jtag_tdo`` changes on the falling edge.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - ``jtag_tdi`` in Shift-IR
     - data register
   * - IDCODE
     - 0001
     - 1, 0, 0, 0
     - 32 bits, selected by Test-Logic-Reset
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

Each cycle of the sequences is one period of ``jtag_tck`` at 20 MHz.

.. list-table::
   :header-rows: 1

   * - signal
     - in each 50 ns cycle
   * - ``jtag_trst_n``, ``jtag_tms``, ``jtag_tdi``
     - change at 5 ns and hold for the cycle
   * - ``jtag_tck``
     - falls at 25 ns and rises at 50 ns, the end of the cycle
   * - ``jtag_tdo``
     - changes at the falling edge and is strobed at 45 ns

The rising edge that ends a cycle samples that cycle's ``jtag_tms`` and ``jtag_tdi``, and the TAP state named for a cycle is the state that the TAP is in during it.
The constraints allow the inputs 20 ns after a rising edge and want ``jtag_tdo`` 20 ns before the next one.
A slower ``jtag_tck`` serves as well down to 0.5 MHz, below which the read 19 cycles after the start of BIST would find the run already done.

Each sequence begins with two cycles of ``jtag_trst_n`` at 0 and five cycles of ``jtag_tms`` at 1, so that it also starts from any state without ``jtag_trst_n``.
The MBIST sequence needs ``clk`` at 100 MHz or more, ``rst_n`` released and no BIST run since, and ``test_mode`` at 0, which its own reset makes sure of.
Between its start and the last read it waits 1,042 cycles of ``jtag_tck`` (52.1 us), which covers the 42.8 us run and both synchronizers.
*Setting test_mode* comes last, because it leaves ``test_mode`` at 1.

In the tables, bit strings are in cycle order and grouped by four, and an empty ``jtag_tdo`` cell means that ``jtag_tdo`` is not compared.
Cycles are counted through the vector file ``tests/cases/tap_vectors.txt``, without its comment lines.
The tables are generated with the vector files.

.. generated by scripts/tap_vectors.py: jtag

.. list-table:: Reading IDCODE
   :header-rows: 1
   :widths: 12 30 20 20 24

   * - cycles
     - TAP state
     - ``jtag_tms``
     - ``jtag_tdi``
     - ``jtag_tdo``
   * - 1 to 2
     - Test-Logic-Reset (2), ``jtag_trst_n`` at 0
     - 11
     - 00
     -
   * - 3 to 11
     - Test-Logic-Reset (6), Run-Test/Idle, Select-DR-Scan, Capture-DR
     - 1111 1010 0
     - 0, 9 cycles
     -
   * - 12 to 43
     - Shift-DR (32)
     - 0, 31 cycles, then 1
     - 0, 32 cycles
     - 1000 0000 0000 1100 0010 0110 1010 1000
   * - 44 to 46
     - Exit1-DR, Update-DR, Run-Test/Idle
     - 100
     - 000
     -

.. list-table:: Starting MBIST and reading its result
   :header-rows: 1
   :widths: 12 30 20 20 24

   * - cycles
     - TAP state
     - ``jtag_tms``
     - ``jtag_tdi``
     - ``jtag_tdo``
   * - 47 to 48
     - Test-Logic-Reset (2), ``jtag_trst_n`` at 0
     - 11
     - 00
     -
   * - 49 to 58
     - Test-Logic-Reset (6), Run-Test/Idle, Select-DR-Scan, Select-IR-Scan, Capture-IR
     - 1111 1011 00
     - 0, 10 cycles
     -
   * - 59 to 62
     - Shift-IR (4)
     - 0001
     - 0001
     - 1010
   * - 63 to 67
     - Exit1-IR, Update-IR, Run-Test/Idle, Select-DR-Scan, Capture-DR
     - 1010 0
     - 0000 0
     -
   * - 68 to 85
     - Shift-DR (18)
     - 0, 17 cycles, then 1
     - 1000 0000 0000 0000 00
     - 0, 18 cycles
   * - 86 to 87
     - Exit1-DR, Update-DR
     - 10
     - 00
     -
   * - 88 to 104
     - Run-Test/Idle (17)
     - 0, 16 cycles, then 1
     - 0, 17 cycles
     -
   * - 105 to 106
     - Select-DR-Scan, Capture-DR
     - 00
     - 00
     -
   * - 107 to 124
     - Shift-DR (18)
     - 0, 17 cycles, then 1
     - 0, 18 cycles
     - 0100 0000 0000 0000 00
   * - 125 to 126
     - Exit1-DR, Update-DR
     - 10
     - 00
     -
   * - 127 to 1127
     - Run-Test/Idle (1001)
     - 0, 1,000 cycles, then 1
     - 0, 1,001 cycles
     -
   * - 1128 to 1129
     - Select-DR-Scan, Capture-DR
     - 00
     - 00
     -
   * - 1130 to 1147
     - Shift-DR (18)
     - 0, 17 cycles, then 1
     - 0, 18 cycles
     - 1000 0000 0000 0000 00
   * - 1148 to 1150
     - Exit1-DR, Update-DR, Run-Test/Idle
     - 100
     - 000
     -

.. list-table:: Setting test_mode
   :header-rows: 1
   :widths: 12 30 20 20 24

   * - cycles
     - TAP state
     - ``jtag_tms``
     - ``jtag_tdi``
     - ``jtag_tdo``
   * - 1151 to 1152
     - Test-Logic-Reset (2), ``jtag_trst_n`` at 0
     - 11
     - 00
     -
   * - 1153 to 1162
     - Test-Logic-Reset (6), Run-Test/Idle, Select-DR-Scan, Select-IR-Scan, Capture-IR
     - 1111 1011 00
     - 0, 10 cycles
     -
   * - 1163 to 1166
     - Shift-IR (4)
     - 0001
     - 1001
     - 1010
   * - 1167 to 1171
     - Exit1-IR, Update-IR, Run-Test/Idle, Select-DR-Scan, Capture-DR
     - 1010 0
     - 0000 0
     -
   * - 1172
     - Shift-DR
     - 1
     - 1
     - 0
   * - 1173 to 1177
     - Exit1-DR, Update-DR, Run-Test/Idle, Select-DR-Scan, Capture-DR
     - 1010 0
     - 0000 0
     -
   * - 1178
     - Shift-DR
     - 1
     - 1
     - 1
   * - 1179 to 1181
     - Exit1-DR, Update-DR, Run-Test/Idle
     - 100
     - 000
     -

.. list-table:: Last MBIST read
   :header-rows: 1
   :widths: 10 6 26 8 10 40

   * - cycle
     - bit
     - field
     - sound
     - fault run
     - macro
   * - 1130
     - 0
     - ``done``
     - 1
     - 1
     -
   * - 1131
     - 1
     - ``busy``
     - 0
     - 0
     -
   * - 1132
     - 2
     - fail of slice 0, SRAM0
     - 0
     - 0
     - ``u_slice0/g_sram[0].u_sram.u_macro``
   * - 1133
     - 3
     - fail of slice 0, SRAM1
     - 0
     - 0
     - ``u_slice0/g_sram[1].u_sram.u_macro``
   * - 1134
     - 4
     - fail of slice 0, SRAM2
     - 0
     - 0
     - ``u_slice0/g_sram[2].u_sram.u_macro``
   * - 1135
     - 5
     - fail of slice 0, SRAM3
     - 0
     - 1
     - ``u_slice0/g_sram[3].u_sram.u_macro``
   * - 1136
     - 6
     - fail of slice 1, SRAM0
     - 0
     - 0
     - ``u_slice1/g_sram[0].u_sram.u_macro``
   * - 1137
     - 7
     - fail of slice 1, SRAM1
     - 0
     - 0
     - ``u_slice1/g_sram[1].u_sram.u_macro``
   * - 1138
     - 8
     - fail of slice 1, SRAM2
     - 0
     - 1
     - ``u_slice1/g_sram[2].u_sram.u_macro``
   * - 1139
     - 9
     - fail of slice 1, SRAM3
     - 0
     - 0
     - ``u_slice1/g_sram[3].u_sram.u_macro``
   * - 1140
     - 10
     - fail of slice 2, SRAM0
     - 0
     - 0
     - ``u_slice2/g_sram[0].u_sram.u_macro``
   * - 1141
     - 11
     - fail of slice 2, SRAM1
     - 0
     - 0
     - ``u_slice2/g_sram[1].u_sram.u_macro``
   * - 1142
     - 12
     - fail of slice 2, SRAM2
     - 0
     - 0
     - ``u_slice2/g_sram[2].u_sram.u_macro``
   * - 1143
     - 13
     - fail of slice 2, SRAM3
     - 0
     - 0
     - ``u_slice2/g_sram[3].u_sram.u_macro``
   * - 1144
     - 14
     - fail of slice 3, SRAM0
     - 0
     - 1
     - ``u_slice3/g_sram[0].u_sram.u_macro``
   * - 1145
     - 15
     - fail of slice 3, SRAM1
     - 0
     - 0
     - ``u_slice3/g_sram[1].u_sram.u_macro``
   * - 1146
     - 16
     - fail of slice 3, SRAM2
     - 0
     - 0
     - ``u_slice3/g_sram[2].u_sram.u_macro``
   * - 1147
     - 17
     - fail of slice 3, SRAM3
     - 0
     - 0
     - ``u_slice3/g_sram[3].u_sram.u_macro``

.. end of generated text

The fault run expects the fail bits of SRAM3 of slice 0, SRAM2 of slice 1 and SRAM0 of slice 3.

Vector files
------------

The JTAG and APB sequences above and their vector files are generated by ``scripts/tap_vectors.py``, which writes them from the TAP, BIST and register rules of the RTL and the interface manual.
A manufacturer code other than 0x000 changes bits 1 to 11 of IDCODE, and ``--manufacturer-id`` writes the vectors for it.
The vector files are in ``tests/cases``, and each opens with a comment line that names the generator.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``tap_vectors.txt``
     - the three JTAG sequences, one line a ``jtag_tck`` cycle: ``jtag_trst_n``, ``jtag_tms``, ``jtag_tdi``, the expected ``jtag_tdo`` (0, 1, or ``x`` where it is not compared) and the TAP state
   * - ``tap_vectors_fault.txt``
     - the same with the fail bits that the stuck SRAM bits of its second comment line cause
   * - ``tap_vectors_flipped.txt``
     - the JTAG sequences with one expected bit wrong, named in its second comment line
   * - ``tap_vectors_apb.txt``
     - the APB sequence: ``read ADDRESS EXPECTED MASK``, ``write ADDRESS DATA`` and ``poll ADDRESS EXPECTED MASK LIMIT``, in hexadecimal but for the limit
   * - ``tap_vectors_apb_fault.txt``
     - the APB sequence with the same stuck SRAM bits as the JTAG fault run

Each file ends in a line ``end N`` that counts its vectors or operations.

The testbench ``tests/unit/vcu_tap_vectors_tb.sv`` replays one vector file on ``vcu_top`` at the timing given above, with ``clk`` at 120 MHz and ``apb_pclk`` at 50 MHz, and compares ``jtag_tdo`` or the read data where the file says.
It runs on the RTL and, with the kit's functional cell models and no timing, on the final netlists of both levels.
It fails on any mismatch, on a line that it cannot read, on a missing end line and when nothing was compared.
The faults are stuck read data bits of the project's SRAM model, selected by the plusarg ``+sram_fault`` that the fault files name.
``tests/check_tap_vectors.sh`` checks that the generated files are current and replays all five files, and it passes only if the four sound and fault files pass and the flipped file fails at its wrong bit alone.
The replays gave the same results on the RTL and on the final netlists.

.. list-table::
   :header-rows: 1

   * - replay
     - compared
     - result
   * - ``tap_vectors.txt``
     - 96 ``jtag_tdo`` bits
     - pass, done with no fail bit
   * - ``tap_vectors_fault.txt``
     - 96 ``jtag_tdo`` bits
     - pass, fail bits 3, 6 and 12
   * - ``tap_vectors_apb.txt``
     - 6 reads
     - pass, ``BIST_RESULT`` 0x0003_0000
   * - ``tap_vectors_apb_fault.txt``
     - 6 reads
     - pass, ``BIST_RESULT`` 0x0001_1048
   * - ``tap_vectors_flipped.txt``
     - 96 ``jtag_tdo`` bits
     - fails at the fail bit of slice 2, SRAM1, and there alone

Limits
------

The test work of this block gives the scan structure, the chain file, the shift and capture protocol and the memory BIST with its vectors.
It gives no ATPG patterns and no fault coverage figure, and both are left to the chip's test flow, which generates the patterns from the final netlists and the chain file.
Logic BIST and scan compression are not part of this design, so every chain is shifted directly from its own ``scan_in`` to its own ``scan_out``.

The memory BIST results are from the simulator, not from silicon.
The vectors of this manual were replayed on the RTL and on the final netlists, without timing, and the sign-off's gate-level simulation of the final netlists also passes the project's testbench runs that start BIST from APB and from JTAG with sound and faulty SRAM models.
The faults are stuck read data bits of a model, so these runs show that each macro's fail bit is reported where this manual says, not which defects of the real macro March C- finds.
The shift and capture timing is derived from the constraints and has not been applied by a tester.
