Hermitcrab-VCU verification
===========================

The top level ``vcu_top`` is verified by one self-checking testbench, ``tb/vcu_tb.sv``, written from the specification and the interface manual.
It drives every port of the top, instantiated as ``dut`` with its default parameters, and judges the design only at its ports.
Expected values come from the reference model ``model/vcu_model.py``, which computes the band lookup, pilots, coefficient and P updates, report rules, commands and the flush stream bit-exactly.
The slices are tested where they stand in the top, so the same runs cover both hardened levels.

Reference model
---------------

The model is plain Python 3 and holds the state that the ports and registers expose: the rows of the four slices, the registers, the pilot states and the report state of each stream.
Commands complete at once in the model, and the testbench waits for them with status polls.
``model/test_vcu_model.py`` checks the model against values worked by hand from the specification:

* the worked table of section Function (sign-error LMS, mu = 32, e = 5 + 5j) for all four pilot phases;
* rounding of ties towards plus infinity, and sgn(0) = 0;
* the shift s for P = 0, 1, 2^17 and 2^31, and P settling at 200 * 2^16 with s = 7 under a steady 10 + 10j error;
* a zero step for P = 0 under normalized LMS, for the largest errors;
* saturation of both parts at both limits;
* the pilot sequence, its period of 65,535 and the zero state;
* dropped words, a dropped last word, abort, BIST and the flush beat order.

It runs with ``python3 -m unittest discover -s model``.

Stimulus and expected data
--------------------------

``model/gen_cases.py`` writes four files for each run into ``tests/cases``, each opening with a comment line that names the generator.
The generator describes each run as a program, applies the same steps to the model, and records what the model predicts.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``NAME_ops.hex``
     - the program, four words an operation: opcode and flags, then three arguments
   * - ``NAME_meta.hex``
     - the watchdog in core cycles, the word counts of each stream in each segment, and the default P of each expected flush
   * - ``NAME_words.hex``
     - the error words, segment by segment and stream 0 to 3 within a segment
   * - ``NAME_rows.hex``
     - the expected rows of each flush, listed by address where they differ from zero coefficients with the default P on the diagonal

The operations are register writes and reads with their expected data and ``apb_pslverr``, status polls, sending a segment of words in the foreground or background, waits for flushes, TAP instruction and data register shifts, resets of each domain, and settings of the stream gaps and ``m_axis_tready``.
Run meet adds requests started at set times against ``clk``, and reads that carry one expected value for each order that the rules allow.
The testbench reads the files with ``$readmemh``, so a run needs no other input than ``+test=NAME``.
After a change to the model or the generator, ``python3 model/gen_cases.py`` rewrites every file.

Testbench
---------

The core clock period comes from ``+period_ns``; ``apb_pclk`` runs at 20 ns and ``jtag_tck`` at 50 ns, with start phases chosen so that no edges of the three clocks align.
Inputs change a fifth of a period after the rising edge of their clock and outputs are sampled a fifth of a period before it.
Nothing is judged before a reset has acted, so the testbench also serves for netlists started from random states.
Each run has a watchdog and stops after ten failures, or after the number that ``+max_errors`` gives.
A run that is split into sections (run meet) runs section N alone with ``+section=N``, since every section starts from a reset.
A run passes when its last line is ``BENCH PASS``.

Besides the checks that each program makes, these hold in every run:

* no error word is accepted on one stream in two adjacent cycles, nor while the stream is not offering one;
* ``err_ready`` and ``m_axis_tvalid`` are 0 while ``rst_n`` is low, and no word is accepted during the reset or in the 64 cycles after it, while the rows are invalid;
* no word is accepted and ``err_ready`` is 0 while a flush is between its first beat and its last 40 beats;
* every flush beat matches the expected row, half and ``m_axis_tuser``, ``m_axis_tlast`` marks beat 1, and ``m_axis_tvalid`` and the payload hold until ``m_axis_tready``;
* in the middle of a flush, ``m_axis_tvalid`` is 1 after 32 cycles of ``m_axis_tready`` at 0, so it never waits for the precoder;
* while a status poll reads a clear, BIST run or row access in progress twice in a row, no word is accepted between the two reads;
* ``apb_pready`` is 0 while ``apb_presetn`` is low, and a transfer completes within six wait states while both resets are released and the APB half runs on ``apb_pclk``;
* ``jtag_tdo`` changes only on a falling edge of ``jtag_tck`` (or at a TAP reset), is 0 outside Shift-IR and Shift-DR, and is 0 while ``jtag_trst_n`` is low;
* Capture-IR loads 0101 on every instruction shift;
* the handshake outputs are never unknown after reset.

The SRAM wrapper's assertion on ``A_MEN`` and ``A_BIST_MEN`` around every change of ``A_BIST_EN`` is active in every run once the slice's synchronized reset has been released, and so are the RTL's own assertions.
Before that, registers hold whatever a random start left in them, and the assertion is disabled; without that qualification it fired from a random start in a gate-level run of sign-off (run 011).
The RTL's assertions are off only from each ``rst_n`` pulse of section 7 of run meet to the next edge of ``clk``, because the simulator evaluates ``disable iff`` at clock edges alone, and the attempts across a pulse between two edges would otherwise not be disabled.
A unit bench, ``tests/unit/vcu_sram_rule_tb.sv`` (``make sram-rule-unit``, part of ``make test``), changes ``bist_en`` and the enables freely under reset and must pass, then breaks the rule after reset with ``+break_rule`` and must fail on the wrapper's assertion; the wrapper without the reset qualification fails its first half.

Memory test model
-----------------

A fault-free SRAM never sets a fail flag, so the runs replace the kit's model of the macro with ``tests/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv``.
It has the macro's ports, contains the kit's behavioural core, and without a fault behaves exactly as the kit's model.
The plusarg ``+sram_fault`` lists faults, separated by commas, each as ``sliceS.sramQ:BIT:VALUE[:SESSION]``.
Such a fault holds read data bit BIT of SRAM Q in slice S at VALUE, for every address and for both the functional and the BIST port.
The model finds S and Q in its own instance path, reading past escaped generate brackets, so that the same list can also serve a netlist.
A fault with a session holds only from that rise of ``A_BIST_EN``, counted from 1, until the next rise, so one run can see every macro both faulty and sound.
The sign-off configurations of both levels name the file, with the kit's core, as the macro's model.

Runs
----

The plusargs of the runs are ``+test=workload``, ``+test=stalls``, ``+test=hazards``, ``+test=bands``, ``+test=resets``, ``+test=apb``, ``+test=jtag``, ``+test=mbist``, ``+test=misroute``, ``+test=skew``, ``+test=meet`` and ``+test=mbist_fault``, which also takes the ``+sram_fault`` list that ``SRAM_FAULTS`` in ``model/gen_cases.py`` gives.

.. list-table::
   :header-rows: 1

   * - run
     - content
     - findings
   * - workload
     - One full report of 32,768 samples at the full rate on all four streams, every row's 16 tones back to back, both rules in the band table, then the auto-flush with the precoder always ready. Every beat is checked, and the run prints ``report_cycles``, ``flush_cycles``, ``update_start_ns`` and ``update_end_ns``.
     -
   * - stalls
     - Two reports with random gaps on the error streams, the first on four groups so that rows repeat at irregular distances, each flushed with random ``m_axis_tready``, once per cycle and once in runs of up to 40 cycles.
     - R2
   * - hazards
     - Four reports, each after a ``pilot_load`` that gives every disturber a different one of the four pilot phases. Each stream sends one row's 16 tones back to back, rows repeating at distances of 2, 3, 4 and 5 slots, random row orders, and a row whose tones fall in two bands of different rules. Coefficients written near both limits by row writes saturate.
     - R1
   * - bands
     - A clear with ``P_INIT`` = 0 followed by normalized samples, averaging shifts 0 and 16 (and a write of 31, which stores 16), tones in no band, disabled bands, bands whose starts are out of order, four tables that each place all eight bands, of different rules and steps and one disabled, inside one stream's tones, with a report that reaches every band and the tones below the first, and 26 reports of a steady 10 + 10j error under normalized LMS from P = 0 that move every coefficient of the row. Rows are read back through the indirect access and flushed.
     - R11, C1
   * - resets
     - ``rst_n`` in mid-traffic with an APB read waiting through it, again with a read in the first cycle after it, and in the middle of a flush; the ports refuse words during and after it until a clear, and the TAP keeps its instruction. ``apb_presetn`` during a write in mid-traffic and during a read while a row read waits for a flush, each followed by an access in the first cycle after release. ``jtag_trst_n`` in mid-traffic, and while ``test_mode`` is set, where it clears ``test_mode`` and an ``rst_n`` pulse does not. Every report is flushed and checked.
     - R4, R8, C4
   * - apb
     - The reset value of every register, a write and read back of every writable field, ignored address bits 1:0, unmapped addresses, writes to read-only registers, commands with no bit or two bits, commands refused before the rows are valid, during a clear, during a flush, during BIST and while a report is active, indirect row reads and writes on every slice, a report paused by row accesses, and the counters and status bits.
     -
   * - jtag
     - IDCODE after reset, IDCODE after ``jtag_trst_n`` released with TMS high and followed at once by TMS = 0, 1, 0, 0, shifts through Pause-IR and Pause-DR, Capture-DR and Capture-IR followed at once by Exit1, so that Update-IR takes the captured 0101, BYPASS for its code and six unused codes, SCAN setting and clearing ``test_mode`` and Test-Logic-Reset clearing it, an auto-flush in test mode in which every row reads as zero, MBIST idle, started by bit 0, busy and done, and ``jtag_trst_n`` while the results stand.
     - C5
   * - mbist
     - BIST from the register file and from the TAP, each started in mid-traffic, both passing on all 16 SRAMs, leaving every row zero and abandoning the report. A second start from the TAP during the run is ignored, and a ``jtag_trst_n`` pulse during the run leaves it running. BIST during a flush, which ends after whole rows and sets ``flush_abandoned``. A clear during a flush, which waits for the flush's last row. A clear in mid-traffic.
     - R3, C6
   * - misroute
     - Misrouted words on every stream, counted in ``DROPPED``, with the last word of stream 2 misrouted. An abort with the four streams at different positions, including one that has delivered its last word and one that has sent nothing, then a clean report checked against the model. An abort with no report active, and a pilot reload between reports.
     - R5, C3
   * - skew
     - Stream 0 about 150 cycles ahead of the others and running into the next report, held until the report and its auto-flush end. Without auto-flush, stream 3 running ahead with random gaps on every stream.
     - R7
   * - meet
     - Requests that meet, each swept over its timings with one trial a timing, in seven sections. The testbench measures the order that a trial took and accepts it only if the rules allow it, with the model's exact result for every allowed order. Section 1: a clear, ``row_write`` and ``row_read`` while stream 0 keeps ``err_valid`` at 1 on one row, stepped one core cycle at a time, and ``BAND`` 3 rewritten right after a ``row_read``. Every word accepted before the streams' pause must be applied before the command, and a word must use the band entry in force when it was accepted. Sections 2 to 4: ``flush``, ``bist`` and ``abort`` against the first words of a report, each refused, first or after the words as the interface manual allows. Section 5: ``rst_n`` asserted 1 to 142 ns after the setup edge of a read of ``P_INIT`` and of a write to ``CTRL``, where ``apb_pready`` must stay 0 until ``rst_n`` rises. Section 6: the MBIST register read through the TAP right after a new start from the TAP (``jtag_tck`` at 50 and 306 ns), an APB ``bist`` command or ``rst_n``, after a run in test mode that fails on every SRAM, and the result kept through ``jtag_trst_n``. Section 7: a read of ``P_INIT`` in test mode, with the APB master on ``clk``, through a 3 ns ``rst_n`` pulse that lies between two rising edges of ``clk`` and is stepped by 1.4 ns through the 12 cycles after the setup edge, where the read must return the written value before the pulse or the reset value after it, and ``apb_pready`` must be 0 during the pulse. Each sweep prints a ``SWEEP`` line with its number of timings, its failures and the order seen at each timing.
     -
   * - mbist_fault
     - Two BIST sessions on an idle block with stuck read data bits, the first started from the register file and the second from the TAP. In each session every slice has one SRAM with a bit stuck at 0, one with a bit stuck at 1 and two sound ones, and the second session swaps the faulty and the sound pairs. ``BIST_RESULT`` and the MBIST register must show exactly the faulty SRAMs, with ``pass`` at 0, and the fail bits of the first session must be gone after the second. A stuck-at-1 bit fails the first read of zeros, in the second March element, and a stuck-at-0 bit the first read of ones, in the third. Rows read after each session show the stuck-at-1 bits and are otherwise zero. The first session must take between 5,120 cycles, the March elements alone, and 5,300 cycles, from the start of the command's transfer to the status read that sees it end.
     -

Review findings
---------------

.. list-table::
   :header-rows: 1

   * - finding
     - covered by
   * - R1, conjugate pilot product
     - the model's unit test of the worked table, and run hazards
   * - R2, precoder stall during a flush
     - run stalls, and the flush checks of every run
   * - R3, BIST and clear against traffic
     - run mbist, and the SRAM wrapper's assertion in every run
   * - R4, ``jtag_trst_n`` and ``rst_n`` in test mode
     - run resets; the ``rst_n`` pulse in a capture cycle belongs to the scan shift simulation
   * - R5, misrouted last word
     - run misroute
   * - R6, slice side channels
     - not a simulation; the slice's global route
   * - R7, stream running into the next report
     - run skew, and the check that no word is accepted during a flush
   * - R8, ``apb_presetn`` during an indirect read
     - run resets
   * - R9, four lanes
     - not run, see below
   * - R10, scan wire
     - not a simulation; the scan-wire script on the routed layouts
   * - R11, P = 0 after a clear
     - run bands
   * - C1, scale of P
     - the model's unit test, and run bands
   * - C2, phase kept in the top alone
     - the slice's assertion that a read and a write never meet, active in every run
   * - C3, abort with streams at different positions
     - run misroute
   * - C4, ``rst_n`` during a write and ``apb_presetn`` of the bridge
     - run resets
   * - C5, TAP acting on the first edge after ``jtag_trst_n``
     - run jtag
   * - C6, clear or BIST during a flush
     - run mbist

Not run
-------

R9 needs ``LANES`` = 4, and the design uses 8; the testbench overrides no parameter, so the hazard runs at four lanes would need a second configuration of the design.
R6 and R10 are properties of the layout and are judged there.
A BIST request from the APB and the TAP in the same cycle cannot be aimed at from the ports, whose clocks are unrelated, and is not run.
The memory test model holds whole read data bits; faults of single cells, of coupling between cells and of the address decoder are not modelled.
The scan chains are not exercised here; ``scan_en`` and ``scan_in`` stay at 0.

Choices where the documents are silent
--------------------------------------

The testbench relies on none of the following, or expects the outcome given.

* A write to a read-only register is not checked for ``apb_pslverr``, only for leaving the register unchanged.
* ``FLUSHES`` is not read after a flush that BIST abandoned, since the documents do not say whether it counts.
* No report starts with a misrouted word, and no discarded word of an abandoned report is misrouted, since the documents do not say whether those count as accepted or dropped.
* ``report_active`` is not judged while a report is being abandoned.
* After a command, ``STATUS`` is judged only once a poll has seen the command finish, except for the busy bit that the interface manual promises right after the command's transfer.
* A word may be accepted in either phase of the core clock; only the rate of one word every two cycles on a stream is checked.

Results
-------

The runs below were made on the RTL as committed, in Verilator 5 with ``--binary --timing`` and ``+period_ns=8.333``, and repeated in the project's four-state simulator with the same outcome.
Times are the simulation's own, without the build of about ten seconds.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - time (s)
   * - workload
     - pass
     - 0.4
   * - stalls
     - pass
     - 0.4
   * - hazards
     - pass
     - 0.3
   * - bands
     - pass
     - 0.6
   * - resets
     - pass
     - 0.8
   * - apb
     - pass
     - 0.3
   * - jtag
     - pass
     - 0.4
   * - mbist
     - pass
     - 0.9
   * - misroute
     - pass
     - 0.3
   * - skew
     - pass
     - 0.4
   * - mbist_fault
     - pass
     - 0.3

The workload gives ``report_cycles`` 16,392 against the limit of 16,400 and ``flush_cycles`` 4,109 against 4,112, with the measured report from 10,736 ns to 147,263 ns.
The first BIST session of mbist_fault takes 5,150 cycles by the testbench's measure.

All runs also pass from random and all-ones start states of the RTL's registers, with the RTL's assertions off, since those assertions are not disabled before the first reset.

Coverage and mutants
--------------------

The sign-off command measures coverage over all twelve runs and draws mutants of the RTL at each level, the slice's inside the top where it stands.
The top's figures are those of run 022 and the slice's those of run 021, each with the draw of its level's release RTL.

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
     - mutants caught
     - control mutants caught
   * - ``vcu_top``
     - 100% (886 of 886)
     - 100% (423 of 423)
     - 26 of 30
     - 18 of 20
   * - ``vcu_slice``
     - 100% (362 of 362)
     - 100% (140 of 140)
     - 27 of 30
     - 14 of 20

Each survivor of a draw was given a run that catches it where a port can see it: the fault model for the March engine's compare, pattern and operation order, the length of an idle BIST run for its element and address sequence, four band tables for the band compare of each stream, and the test-mode flush for the SRAM wrappers' forced read data.
The survivors below remain, because no port of the top can observe them.

.. list-table::
   :header-rows: 1

   * - place
     - change
     - why no port sees it
   * - slice reset synchronizer
     - ``test_mode`` select inverted, or the first stage stuck at 1
     - The slice then leaves reset up to two cycles earlier or later than the top. Every slice input comes from a register of the top, and no command reaches those registers within two cycles of ``rst_n`` rising, since each passes the APB bridge's or the TAP's synchronizer, so the slice sees only reset values in those cycles.
   * - clock gate of the step unit
     - clock inverted at the gate of the step or the product registers
     - The registers then load at the falling edge, half a cycle early, with the same data, and every reader samples them at least one cycle after the load. A zero-delay simulation shows no difference, and static timing sees the half-cycle paths.
   * - coefficient pipeline, stage valid bits
     - reset lost on ``stage3`` or ``stage6``
     - Any reset lasts at least two clock edges, since the slice's synchronizer releases it, and at the first edge these bits load 0 from registers that are reset. Before that edge they only open clock gates of data registers without reset, which are loaded again before they are read.
   * - coefficient pipeline, operation of the update stage
     - loaded in every cycle but stage 4 instead of in stage 4
     - The operation then differs only where two operations of different kinds enter two cycles apart. The top separates every clear, slot write and row read from samples by the quiesce sequence's 12-cycle drain.
   * - coefficient pipeline, ``busy``
     - without ``op_valid`` and ``stage3``
     - The flush unit reads a row only with credit, which reaches a slice four cycles after a flush starts at the earliest. No operation enters a slice later than two cycles after that start, so ``stage4`` keeps ``busy`` set whenever the dropped terms would.
   * - coefficient pipeline, read enable of one SRAM
     - read enable set with every write
     - A write then also loads the written word into the read registers, one cycle after the row that they held was selected. Rows read for a flush or an indirect access never meet a write, because the top drains the pipeline first.
   * - March engine, ``done``
     - set at the start of a run or from Settle on
     - The top takes ``done`` only with ``busy`` at 0, and only after a 12-cycle drain in which ``busy`` has risen, so ``done`` during a run is never seen. The slice's ``bist_done`` output adds nothing that the top uses beyond ``busy``.
   * - coefficient pipeline, forwarded P
     - one bit inverted at the output of its register
     - The register holds through its own output, so after a load the inverted bit is wrong in the first cycle, right in the second, and so on. Operations enter the slices only at the end of even cycles, so P is taken from the register only at stage 5 of an operation two places behind one of the same row, which is the second cycle after that one's load at stage 7. Inverted at the select alone, the same bit in the same slice is caught by runs stalls, hazards, bands and resets.
   * - coefficient pipeline, forwarded P
     - load enable inverted
     - The register then loads in every cycle but stage 7. Its source, the result register, changes only at the end of stage 6, which falls on the other phase, so the load in the cycle after stage 7 takes the same value, and P is read from the register only in the cycle after that.
   * - power unit rounding
     - bit 0 of the averaging mask stuck at 1
     - Equivalent. Bit 0 enters only through the half-weight bit and the borrow, and the borrow also needs a mask wider than one bit, where bit 0 is 1 anyway. The command's proof did not finish within its minute.
