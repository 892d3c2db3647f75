Hermitcrab-VCU design review
============================

Before design work began, the architecture of Hermitcrab-VCU was reviewed against its requirements, in a review separate from the plan's making.
It worked concrete cases through the plan, recomputed its budgets and reported only the faults that it could show with a failing case.
A second review of the plan, with the first review's fixes in it, found faults C1 to C6.
Each fault was fixed in the plan before the RTL was written, and the specification gives the fix in the section named.

The last column names the unit test, testbench run or layout check that must cover each fault.
A bench run is a run of the top-level testbench under the name given.
Checks that need a layout name the run in runs/ that made them.

.. list-table::
   :header-rows: 1
   :widths: 5 7 38 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - Pilot 1 + j and step 2 + 2j must give (2 + 2j)(1 - j) = 4. A conjugate product formed by swapping and negating parts can only give plus or minus 2 in each part, and a model written the same way would agree with the wrong RTL.
     - Each part of x * conj(p) is one add or subtract, one bit wider than x, rounded once and then saturated (Update of a coefficient).
     - model unit test, bench run ``hazards``
   * - R2
     - high
     - The precoder lowers ``m_axis_tready`` while slice 0 streams. The stall reaches the slice several cycles late through the registered boundary and the merge, so beats in flight are overwritten and ``tlast`` and ``tuser`` pair with the wrong data.
     - The flush is credit based. A slice reads a row only while it holds credit for both beats, and the output FIFO covers the round trip (Flush).
     - bench run ``stalls``
   * - R3
     - high
     - BIST started during full-rate traffic changes ``A_BIST_EN`` while ``A_MEN`` is 1, loses accepted samples, writes rows built from March data back, and lets an auto-flush stream March data. A clear meets an in-flight write in the same way.
     - BIST, the clear and the row access share one quiesce sequence with quiet cycles around every change of ``A_BIST_EN``, and BIST abandons the report and leaves every row zero (Quiesce).
     - bench run ``mbist``, and the SRAM wrapper's assertion on the quiet cycles
   * - R4
     - high
     - In test mode ``rst_n`` bypassed the TAP's reset synchronizer as well, so a capture pulse on ``rst_n`` cleared ``test_mode`` in mid-pattern, and ``jtag_trst_n`` had no effect while ``test_mode`` was set.
     - The TAP is reset by ``jtag_trst_n`` alone, in every mode (Test).
     - scan shift simulation of the top's netlist (``make check-scan-shift-top``), which pulses ``rst_n`` in a capture cycle and finds ``test_mode`` still set, and bench run ``resets`` with ``jtag_trst_n`` asserted while ``test_mode`` is set
   * - R5
     - high
     - The last word of a report on one stream has a wrong ``tone[11:10]``. It is dropped together with its ``last``, the report never ends, and the pilots stay a symbol behind for every later report.
     - A dropped word still delivers its ``last``. The ``abort`` command abandons a report without advancing the pilots, and ``pilot_load`` reloads them between reports (Reports).
     - bench run ``misroute``
   * - R6
     - high
     - SRAM0 blocks Metal1 to Metal4, so every wire between the control strip and both lane bands passes beside it. About 385 wires met about 375 tracks in 45 um channels, before clock, scan and reset.
     - Band B's half row is multiplexed with band A's in band A, P takes one 32-bit path, and the channels are 60 um wide with a track budget (Floorplan).
     - slice global and detailed route in runs 002, 003 and 007: overflow 0 and no router violation once the channels held no cell rows and the read registers were fixed at their pins; about 391 signals pass SRAM0, more than the budget's 309, and still route
   * - R7
     - medium
     - A stream that has delivered ``last`` keeps ``err_ready`` high. The next report's first samples are taken with the old pilots, the slice never drains, and the flush carries part of the next report.
     - A stream is held after its ``last`` until the report has ended and, with ``auto_flush``, until the flush has ended (Reports).
     - bench run ``skew``
   * - R8
     - medium
     - ``apb_presetn`` alone during an indirect read that waits for a flush drops the APB half's request while the core half stays busy. The first write after the reset is acknowledged by the old handshake and lost, or the bus hangs.
     - The core half of the bridge is also cleared by ``apb_presetn``, synchronized onto ``clk``, and ``apb_pready`` stays low until the handshake reads idle (Resets).
     - bench run ``resets``
   * - R9
     - medium
     - With four lanes and victim 5, P is updated in the second half a cycle after the next sample on the row needs s, so that sample uses a stale P, and back-to-back updates of half B are overwritten.
     - With four lanes, lane q serves the two slots of SRAM q with the diagonal slot first, and each half is selected in the cycle before its update (Lanes).
     - not run, since ``LANES`` is 8. The hazard runs must be repeated at four lanes if that value is ever chosen.
   * - R10
     - medium
     - Sixteen slice chains, each run out to the west pins and back, give about 90 to 115 mm of scan wire against 1,000 to 1,600 mm of signal wire, which is 6 to 11% against the limit of 4%. A slice ``scan_out`` that left through a lockup latch also had only half a shift cycle to reach the west pins.
     - Top chain j runs through two chains of slice j div 2 and the top's own flip-flops near that slice's column, and lockup latches stand at the slices' ``scan_out`` pins (Test).
     - scan wire script on the routed layouts (``make check-scan-wire``): the slice's chains take 2.6% of its signal wire (run 007); the top's took 4.82% with its first chains and 3.68% with chains in stripes (run 008), 3.67% on the layout of run 013, and 3.78% on the final layout (run 022), within the 4% limit
   * - R11
     - medium
     - After a clear every P is 0, which has no leading one. With s = 0 the first normalized step saturates the coefficient, and recovery takes hundreds of reports.
     - For P = 0 the shift is the largest, so every step rounds to zero, and the clear writes ``P_INIT`` into every diagonal slot (Update of a coefficient).
     - bench run ``bands``
   * - C1
     - high
     - P had no defined scale. Read as an integer with averaging shift 8 and a steady error of 10 + 10j, e_r^2 + e_i^2 = 200 and 200 >> 8 = 0, so P and the step stay zero. Read with 16 fractional bits but with s taken as the position of the leading one, mu = 255 gives 2550 / 2^23, which rounds to zero.
     - P has 16 fractional bits, s = max(L - 16, 0) with at most 16, and the rounding and the four fractional bits of mu are stated (Update of a coefficient, Update of P).
     - bench run ``bands`` (steady error 10 + 10j under normalized LMS), model unit test
   * - C2
     - high
     - Separate reset synchronizers in the top and in a slice can release one cycle apart. A phase bit kept on both sides then puts the slice's reads into write cycles.
     - Only the top keeps the phase, and the slice times every access from the arriving operation (Slice pipeline).
     - an assertion in the slice that a read and a write never fall in one cycle, active in every bench run. The simulator cannot skew the synchronizers, so the case itself rests on the design.
   * - C3
     - high
     - After an abort, streams still inside the old report could end the new one with their old ``last``, which leaves the slices a report behind.
     - Abort and BIST discard each unfinished stream's words up to and including its ``last``, finished streams stay held until all four are done, and the DSP always completes a report (Reports).
     - bench run ``misroute`` (abort with the streams at different positions, then a clean report checked against the model)
   * - C4
     - medium
     - An asynchronous assertion of ``rst_n`` can corrupt an SRAM row that is being written. An asynchronous APB reset of the bridge's core half can drop a write strobe in mid-cycle.
     - Every row is invalid after ``rst_n``, and the streams and the flush stay refused until a clear or BIST. The core half is cleared synchronously by ``apb_presetn``, synchronized on both edges (Resets).
     - bench run ``resets``
   * - C5
     - medium
     - A release synchronizer on ``jtag_trst_n`` makes the TAP miss the first two rising edges of ``jtag_tck``, out of step with the chip's TAP.
     - The TAP is reset directly by ``jtag_trst_n``, and ``jtag_tms`` must be 1 when it rises (Resets, and the interface manual's JTAG TAP).
     - bench run ``jtag``
   * - C6
     - medium
     - A clear or BIST during a flush could send zeroed rows as valid coefficients, or leave the precoder waiting for the rest of the flush.
     - A clear or a row access waits for the flush to end. BIST stops the flush after complete rows and sets ``flush_abandoned`` (Flush).
     - bench run ``mbist``

The first review also sized the flush FIFO from its own estimate of the round trip.
That figure was taken as an upper bound and changed nothing in the plan, because the round trip sets the depth and the top's cell estimate and north band hold the FIFO.
