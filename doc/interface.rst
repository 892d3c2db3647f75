Hermitcrab-VCU interface
========================

This manual gives what is seen at the ports and registers of ``vcu_top`` and of the hardened slice ``vcu_slice``.
The arithmetic behind the coefficient updates is in the specification, section Function.
Every number that a testbench needs is stated here once.

Ports of vcu_top
----------------

All inputs and outputs are synchronous to the clock named in the table and are sampled or driven on its rising edge, except ``jtag_tdo``, which changes on the falling edge of ``jtag_tck``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 120 MHz (25 MHz in scan)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``err_valid``
     - in
     - 4
     - ``clk``
     - error word valid, bit i for stream i
   * - ``err_ready``
     - out
     - 4
     - ``clk``
     - error word accepted when valid and ready are both 1
   * - ``err_data``
     - in
     - 128
     - ``clk``
     - stream i in bits 32i+31 to 32i
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - AXI4-Stream beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - precoder ready
   * - ``m_axis_tdata``
     - out
     - 128
     - ``clk``
     - half row, four slots
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - 1 on beat 1 of each row
   * - ``m_axis_tuser``
     - out
     - 11
     - ``clk``
     - ``{slice[1:0], group[5:0], victim[2:0]}``
   * - ``apb_pclk``
     - in
     - 1
     -
     - APB clock, 50 MHz
   * - ``apb_presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``apb_pclk``
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_pclk``
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_pclk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_pclk``
     - read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - 1
     - ``apb_pclk``
     - transfer complete
   * - ``apb_pslverr``
     - out
     - 1
     - ``apb_pclk``
     - transfer refused, valid with ``apb_pready``
   * - ``jtag_tck``
     - in
     - 1
     -
     - test clock, up to 20 MHz
   * - ``jtag_trst_n``
     - in
     - 1
     - async
     - TAP reset, active low
   * - ``jtag_tms``, ``jtag_tdi``
     - in
     - 1 each
     - ``jtag_tck``
     - sampled on the rising edge
   * - ``jtag_tdo``
     - out
     - 1
     - ``jtag_tck``
     - changes on the falling edge
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 8
     - ``clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``clk``
     - scan chain outputs

Error streams
-------------

Stream i carries the error samples of tones 1024i to 1024i+1023.
A word is accepted in a cycle in which ``err_valid[i]`` and ``err_ready[i]`` are both 1.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31
     - ``last``
     - final word of the report on this stream
   * - 30:28
     - ``line``
     - victim line, 0 to 7
   * - 27:16
     - ``tone``
     - tone index, 0 to 4095
   * - 15:8
     - ``err_im``
     - imaginary part of the error, two's complement
   * - 7:0
     - ``err_re``
     - real part of the error, two's complement

The rules for each stream are:

* Each stream accepts at most one word every two cycles.
  ``err_ready`` may fall in the cycle after an accepted word whatever ``err_valid`` does, so a source that keeps ``err_valid`` at 1 sends one word every two cycles.
* A word whose ``tone[11:10]`` is not i is dropped and counted in ``DROPPED`` i.
  Its ``last`` still counts.
* A word whose tone lies in no band, or in a disabled band, is accepted and updates nothing.
* After its ``last``, a stream holds ``err_ready`` at 0 until the report has ended and, with auto-flush, until the flush has ended.
* ``err_ready`` is 0 while ``rst_n`` is low, until the rows are valid (after a clear or a BIST run), during a flush, and while a clear, a BIST run or an indirect row access is in progress.
* All four streams share one phase of the core clock, so a source that keeps ``err_valid`` at 1 has a word accepted every second cycle, and a word that arrives in the other phase waits one cycle.
  Words are never lost or reordered.
* An accepted word is looked up in the band table within two cycles of its acceptance, whatever holds the streams, and is applied before any clear, row access, BIST run or flush that takes effect after its acceptance.

Precoder stream
---------------

A flush sends every row of every slice, slice 0 first and row 0 first within a slice, as two beats a row.
Row r of a slice is the row of group ``r[8:3]`` and victim ``r[2:0]``.

.. list-table::
   :header-rows: 1

   * - beat
     - ``m_axis_tdata``
     - ``m_axis_tlast``
   * - 0
     - slot 0 in bits 31:0, slot 1 in 63:32, slot 2 in 95:64, slot 3 in 127:96
     - 0
   * - 1
     - slot 4 in bits 31:0 up to slot 7 in 127:96
     - 1

A slot holds ``{im[15:0], re[15:0]}`` of the coefficient of disturber k on the victim, or the victim's error-power estimate P on the diagonal (slot k equal to the victim).
``m_axis_tuser`` is ``{slice, group, victim}`` on both beats.
The stream follows the AXI4-Stream rules: once ``m_axis_tvalid`` is 1, it and the data hold until ``m_axis_tready`` is 1, and ``m_axis_tvalid`` never waits for ``m_axis_tready``.
A low ``m_axis_tready`` for any number of cycles loses no beat.
``m_axis_tvalid`` is 0 while ``rst_n`` is low.

APB3
----

The APB slave runs on ``apb_pclk`` and reaches the registers on ``clk`` through a request and acknowledge handshake.
With ``clk`` at 120 MHz and ``apb_pclk`` at 50 MHz, ``apb_pready`` is 0 at the first two to five rising edges of ``apb_pclk`` at which ``apb_penable`` is 1 (two to five wait states).
A slower ``clk``, and ``rst_n`` held low, add more.
Reads of undefined bits return 0.
``apb_pslverr`` is 1 for a transfer to an address that is not in the map, and for a command that is refused (see ``CMD``).
A refused or erroneous write changes nothing.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5643_0100
     - identification
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] ``auto_flush``
   * - 0x008
     - ``CMD``
     - WO
     - 
     - one bit a write: [0] ``abort``, [1] ``flush``, [2] ``clear``, [3] ``bist``, [4] ``pilot_load``, [5] ``row_read``, [6] ``row_write``; reads as 0
   * - 0x00C
     - ``STATUS``
     - RO, [7] W1C
     - 0
     - [0] ``report_active``, [1] ``flush_busy``, [2] ``clear_busy``, [3] ``bist_busy``, [4] ``row_busy``, [5] ``rows_valid``, [6] ``abandoning``, [7] ``flush_abandoned``
   * - 0x010
     - ``P_SHIFT``
     - RW
     - 4
     - [4:0] averaging shift k; a value above 16 in bits 4:0 stores 16
   * - 0x014
     - ``P_INIT``
     - RW
     - 0x0001_0000
     - P written by a clear into every diagonal slot
   * - 0x020 + 4b
     - ``BAND`` b, b = 0 to 7
     - RW
     - 0
     - [11:0] ``start``, [12] ``rule`` (0 sign-error, 1 normalized), [23:16] ``mu``, [31] ``enable``
   * - 0x040 + 4k
     - ``SEED`` k, k = 0 to 7
     - RW
     - k+1
     - [15:0] seed of line k's pilot sequence
   * - 0x060 + 4k
     - ``PILOT`` k
     - RO
     - k+1
     - [15:0] state of line k's pilot sequence
   * - 0x080
     - ``ROW_ADDR``
     - RW
     - 0
     - [8:0] row, [10:9] slice, [14:12] slot
   * - 0x084
     - ``ROW_WDATA``
     - RW
     - 0
     - slot value for ``row_write``
   * - 0x0A0 + 4k
     - ``ROW_DATA`` k
     - RO
     - 0
     - slot k of the row that the last ``row_read`` returned
   * - 0x0C0
     - ``BIST_RESULT``
     - RO
     - 0
     - [15:0] fail, bit 4s+q for SRAM q of slice s, [16] ``done``, [17] ``pass``
   * - 0x100
     - ``REPORTS``
     - RO
     - 0
     - reports completed
   * - 0x104
     - ``ABANDONED``
     - RO
     - 0
     - reports abandoned by ``abort`` or BIST
   * - 0x108
     - ``FLUSHES``
     - RO
     - 0
     - flushes completed
   * - 0x110 + 4i
     - ``DROPPED`` i
     - RO
     - 0
     - words of stream i dropped for their tone

Counters are 32 bits and wrap.
``pass`` is ``done`` with no fail bit set.
``BIST_RESULT`` is cleared when a BIST run starts and by ``rst_n``.

Commands
~~~~~~~~

A write to ``CMD`` with exactly one bit set issues that command.
A write with no bit or more than one bit set is refused.
A command is also refused in the cases listed below; a refused command has no effect and ends its transfer with ``apb_pslverr``.

.. list-table::
   :header-rows: 1

   * - command
     - refused when
     - effect
   * - ``abort``
     - never
     - if a report is active, it is abandoned (see the specification, section Reports); otherwise nothing
   * - ``flush``
     - a report is active, a flush, clear, BIST run or row access is in progress, or the rows are not valid
     - starts a flush of all rows
   * - ``clear``
     - a clear, BIST run or row access is in progress
     - waits for a running flush to end, then writes every row with zeros and ``P_INIT`` in its diagonal slot; sets ``rows_valid``
   * - ``bist``
     - a clear, BIST run or row access is in progress
     - runs March C- on all 16 SRAMs; abandons an active report and a running flush; leaves every row zero and sets ``rows_valid``
   * - ``pilot_load``
     - a report is active
     - copies ``SEED`` k into ``PILOT`` k for every line
   * - ``row_read``
     - a clear, BIST run or row access is in progress
     - waits for a running flush to end, then reads row ``ROW_ADDR.row`` of slice ``ROW_ADDR.slice`` into ``ROW_DATA``
   * - ``row_write``
     - a clear, BIST run or row access is in progress
     - waits for a running flush to end, then writes ``ROW_WDATA`` into slot ``ROW_ADDR.slot`` of that row

``clear_busy``, ``bist_busy`` and ``row_busy`` rise in the ``clk`` cycle after the command's write is executed, so a ``STATUS`` read that follows the command's transfer sees the command in progress or done.
``rows_valid`` keeps its value until a clear or BIST run ends.
For the refusal of ``flush`` and ``pilot_load`` and for the abandon by ``abort`` or BIST, a report counts as active from the cycle in which its first word is accepted, one cycle before ``report_active`` rises.
A report that is paused by a clear or a row access continues afterwards; these commands do not abandon it.

Indirect row access
~~~~~~~~~~~~~~~~~~~

``row_read`` and ``row_write`` hold the error streams off and wait until the pipelines have drained, so the row seen or written is the row after every accepted sample.
They are allowed while the rows are not valid, to inspect the memories.
``ROW_DATA`` changes only when a ``row_read`` completes.

BIST
----

BIST can be started by the ``bist`` command or through the TAP's MBIST register.
A request that arrives while BIST runs is refused (APB) or ignored (JTAG); a request from each side in the same cycle starts one run.
The TAP holds its start request until the core acknowledges it, a few ``jtag_tck`` cycles later, and an Update-DR in that time starts nothing more.
A TAP request made while ``rst_n`` is low is served once ``rst_n`` has been released, and so is one that the TAP still holds when ``rst_n`` cuts its run short.
BIST holds the streams off, waits for the pipelines to drain, stops a running flush as given under Requests that meet, then runs March C- on every SRAM at once.
An active report is abandoned.
The run takes 5,132 cycles of clk from the start request to done.
Afterwards every row is zero, ``rows_valid`` is 1, and ``BIST_RESULT`` holds the result.

JTAG TAP
--------

The TAP follows IEEE 1149.1 with a 4-bit instruction register.
``jtag_trst_n`` resets it asynchronously and is released without a synchronizer, so the first rising edge of ``jtag_tck`` after its release is already acted on.
``jtag_tms`` must be 1 when ``jtag_trst_n`` rises.
Data registers shift least significant bit first, from ``jtag_tdi`` towards ``jtag_tdo``.
``jtag_tdo`` is 0 outside the Shift-IR and Shift-DR states.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - register
     - length
   * - IDCODE
     - 0001
     - IDCODE, selected after reset
     - 32
   * - MBIST
     - 1000
     - MBIST
     - 18
   * - SCAN
     - 1001
     - SCAN
     - 1
   * - BYPASS
     - 1111, and every other code
     - BYPASS
     - 1

Capture-IR loads 0101.
IDCODE is 0x1564_3001: version 1, part number 0x5643, manufacturer code 0x000, bit 0 set.
The manufacturer code is a parameter of ``vcu_top`` that the chip sets.

.. list-table::
   :header-rows: 1

   * - register
     - Capture-DR loads
     - Update-DR does
   * - MBIST
     - [0] ``done`` and [1] ``busy``, each through a synchronizer, and [17:2] the fail bits of the last finished run while that ``done`` is 1, else 0
     - starts BIST if bit 0 is 1
   * - SCAN
     - [0] ``test_mode``
     - sets ``test_mode`` to bit 0

For up to two ``jtag_tck`` edges after a BIST start or ``rst_n``, Capture-DR of MBIST can still load the finished run's result (``done`` 1 with its fail bits), and after that it loads ``done`` 0 until a run ends.
``jtag_trst_n`` leaves the result alone, so a read after it still shows a finished run's result.
``test_mode`` is 0 after ``jtag_trst_n`` and in Test-Logic-Reset, and is reset by nothing else.

Scan
----

With ``test_mode`` at 1 the chip's test controller drives ``clk``, ``scan_en`` and ``scan_in``.
The chains are described in *Hermitcrab-VCU scan and memory BIST*.
In test mode the APB side of the bridge runs on ``clk``, ``rst_n`` drives the reset of every register that has one, but the TAP's, directly, and every SRAM reads as zero.

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one row, register or unit.

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - samples on one row in flight together
     - each sample sees the row as every earlier accepted sample left it, as if they ran one at a time
   * - ``row_read`` or ``row_write`` during a report
     - the streams pause, the pipelines drain, the access sees or changes the row after every accepted sample, and the report continues
   * - ``row_read``, ``row_write`` or ``clear`` during a flush
     - waits until the flush has sent its last beat
   * - ``clear`` during a report
     - the streams pause, every row is cleared, and the report continues on the cleared rows
   * - ``bist`` during a report
     - the report is abandoned
   * - ``bist`` during a flush
     - no further row is granted, the rows already granted are sent whole, and ``flush_abandoned`` is set if rows remained; a flush that starts in the same cycle is abandoned at once
   * - ``bist`` from APB and from the TAP in the same cycle
     - one run
   * - a TAP BIST request while a clear, BIST run or row access runs, or is commanded over APB in the same cycle
     - ignored
   * - a command while a clear, BIST run or row access runs
     - refused with ``apb_pslverr``
   * - ``abort`` in the cycle in which a report ends
     - the report completes
   * - ``abort`` with no report active
     - nothing
   * - ``pilot_load`` during a report
     - refused with ``apb_pslverr``
   * - a write to a seed during traffic
     - the seed is used only by the next ``pilot_load``, which is refused during a report
   * - a write to ``P_SHIFT`` or ``P_INIT`` during traffic
     - the new value reaches all four slices together through one register, which is loaded at the end of every cycle that follows 8 cycles without an accepted word, a word leaving the input register or an operation issued to a slice, so no sample sees a mix of old and new settings
   * - a write to ``BAND`` b during a report
     - words accepted after the write's transfer has completed use the new entry, and words before it the old one; a word accepted during the transfer may use either
   * - a misrouted word while a report is being abandoned
     - counted in ``DROPPED`` like any other

A row access uses ``ROW_ADDR`` and ``ROW_WDATA`` as they are when its operation is issued to the slice.
``ROW_DATA`` takes the two half rows in consecutive cycles while ``row_busy`` is still 1.
After ``rst_n`` every band has ``start`` 0 and is disabled, so band 7 covers every tone and no sample updates anything until the table is written.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - what it resets
     - what the other ports see
   * - ``rst_n``
     - every register on ``clk`` but the TAP's copy of the BIST fail bits, the slices, the core half of the APB bridge and the APB half's acknowledge synchronizer; the rows become invalid
     - an APB transfer in progress waits with ``apb_pready`` at 0 and completes after ``rst_n`` rises, against the reset registers; the TAP, ``test_mode`` and the JTAG registers are unchanged
   * - ``apb_presetn``
     - the APB half of the bridge, and the core half through a synchronizer
     - a transfer in progress is abandoned; its write has taken effect if and only if the core had executed it, and either outcome is allowed; ``apb_pready`` stays 0 after the reset until the handshake reads idle; the registers and the traffic are unchanged
   * - ``jtag_trst_n``
     - the TAP, its registers and ``test_mode``
     - a BIST run already started continues; a start request from the TAP that the core has not yet taken is either withdrawn or served, and either outcome is allowed; nothing else changes

``rst_n`` and ``jtag_trst_n`` are asserted asynchronously, and so is ``apb_presetn`` on the APB half, while the bridge's core half sees ``apb_presetn`` only through a two-flop synchronizer on both edges.
``rst_n`` and ``apb_presetn`` are released through two-flop synchronizers, so the first access after release can be made in the first cycle after the reset input rises and is answered once the synchronizers have released.

Ports of vcu_slice
------------------

Every slice port is registered on both sides of the boundary, except ``clk``, ``rst_n``, ``test_mode`` and the scan ports.
The ``cfg_`` inputs change only while the slice is idle.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - clock and the raw core reset, synchronized inside
   * - ``smp_valid``
     - in
     - 1
     - an operation; operations are an even number of cycles apart
   * - ``smp_op``
     - in
     - 2
     - 0 sample, 1 slot write, 2 row read, 3 row clear
   * - ``smp_row``
     - in
     - 9
     - row ``{group, victim}``
   * - ``smp_slot``
     - in
     - 3
     - slot for a slot write
   * - ``smp_data``
     - in
     - 32
     - ``{16'b0, err_im, err_re}`` for a sample, the slot value for a slot write
   * - ``smp_rule``
     - in
     - 1
     - 0 sign-error, 1 normalized
   * - ``smp_mu``
     - in
     - 8
     - band step size
   * - ``cfg_pilot``
     - in
     - 16
     - bits 2k and 2k+1 are line k's pilot a and b, 1 for -1
   * - ``cfg_p_shift``
     - in
     - 5
     - averaging shift k, 0 to 16
   * - ``cfg_p_init``
     - in
     - 32
     - P written by a row clear
   * - ``fl_start``
     - in
     - 1
     - pulse: the flush row counter and the credits return to 0
   * - ``fl_credit``
     - in
     - 1
     - pulse: one row of flush credit; at most 15 rows of credit may be held unread
   * - ``fl_valid``
     - out
     - 1
     - a half row
   * - ``fl_data``
     - out
     - 128
     - the half row
   * - ``fl_last``
     - out
     - 1
     - 1 on the second half
   * - ``fl_row``
     - out
     - 9
     - row of the half row
   * - ``bist_start``
     - in
     - 1
     - pulse: run March C- on the four SRAMs
   * - ``bist_busy``
     - out
     - 1
     - BIST running
   * - ``bist_done``
     - out
     - 1
     - 1 from the end of a run until the next start or reset, first sampled as 1 at the 5,129th rising edge of ``clk`` after the edge that samples ``bist_start`` at 1
   * - ``bist_fail``
     - out
     - 4
     - sticky fail flag of SRAM q
   * - ``test_mode``
     - in
     - 1
     - from the TAP's SCAN register
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - the slice's four chains

A row read (``smp_op`` 2) returns its two half rows on the ``fl_`` outputs, as a flush row does.
A flush row is read only while the slice holds credit for it, so the top never receives more half rows than it has room for.
Row reads, row clears and slot writes are issued only while no sample is in flight.
