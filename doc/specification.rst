Hermitcrab-VCU specification
============================

Hermitcrab-VCU tracks the crosstalk coefficients of an eight-line VDSL2 17a vectoring group.
The DSP sends one error sample for each victim line and tone of a sync symbol.
For each sample the block updates the victim's coefficients against the seven other lines for the tone's group of 16 tones, and after each report it streams the updated rows to the adjacent precoder.
It is built on IHP SG13G2 at 120 MHz as four identical hardened slices in a top that holds the shared logic.
Ports and registers are given in the interface manual (doc/interface.rst).

Data formats
------------

An error word carries ``{last, line[2:0], tone[11:0], err_im[7:0], err_re[7:0]}``.
The error parts are two's complement integers from -128 to 127, clipped by the DSP.

A slice owns the 1,024 tones of its stream and keeps 512 rows of 256 bits.
Row ``{group[5:0], victim[2:0]}`` holds, for group ``tone[9:4]``, eight 32-bit slots.
Slot k, in bits 32k+31 to 32k, holds the coefficient ``{im[15:0], re[15:0]}`` of disturber k on the victim, both parts two's complement.
The diagonal slot (k equal to the victim) holds the victim's error-power estimate P as an unsigned 32-bit number with 16 fractional bits.
SRAM q of the slice holds slots 2q (data bits 31:0) and 2q+1 (data bits 63:32) at the row's address.

Function
--------

Band lookup
~~~~~~~~~~~

The band table has eight entries of ``start``, ``rule``, ``mu`` and ``enable``.
A tone t belongs to the band of highest index b whose ``start`` is at most t.
A tone that no band's ``start`` reaches, or whose band is disabled, is accepted and updates nothing.

Pilots
~~~~~~

Line k has a 16-bit pilot state ``S[k]``.
Its pilot for the current report is p[k] = a + jb with a = +1 if ``S[k][0]`` is 0 and -1 otherwise, and b likewise from ``S[k][1]``.
When a report completes, every state advances two steps of the Galois sequence

.. code-block:: text

   step(S) = (S >> 1) XOR (0xB400 if S[0] = 1 else 0)

which has period 65,535 for any state other than zero.
A zero state stays zero and gives the pilot 1 + j.
``pilot_load`` copies the seeds into the states.
An abandoned report leaves the states unchanged.

Update of a coefficient
~~~~~~~~~~~~~~~~~~~~~~~

Let the sample be e = e_r + j e_i of victim v, on a tone of band b with step size mu (0 to 255).
Let P be the victim's estimate before this sample, that is, the diagonal slot of the newest copy of the row.

The normalization shift s is found from P.
For P > 0, let L be the position of the leading one of P (0 to 31); then s = max(L - 16, 0).
For P = 0, s = 16, the largest shift.

The unscaled step x = x_r + j x_i is

* sign-error LMS (``rule`` 0): x_r = mu * sgn(e_r), x_i = mu * sgn(e_i), with sgn(0) = 0, and the shift is h = 4;
* normalized LMS (``rule`` 1): x_r = mu * e_r, x_i = mu * e_i, and the shift is h = 4 + s.

So ``mu`` has four fractional bits, and the step is mu * e * 2^-s / 16 or mu * csgn(e) / 16.

For each disturber k other than v, with pilot p[k] = a + jb, the product with the conjugate pilot is

.. code-block:: text

   y_r = a * x_r + b * x_i
   y_i = a * x_i - b * x_r

Each part is rounded once, to nearest with ties towards plus infinity, and added to the coefficient, and the sum is saturated to 16 bits:

.. code-block:: text

   c_r' = sat16(c_r + floor((y_r + 2^(h-1)) / 2^h))
   c_i' = sat16(c_i + floor((y_i + 2^(h-1)) / 2^h))

where sat16 limits to -32,768 to 32,767.
For P = 0 under normalized LMS, h = 20 and every rounded step is zero, since |y| is at most 65,280.

Worked values (sign-error LMS, mu = 32, so x = 2 + 2j for e = 5 + 5j):

.. list-table::
   :header-rows: 1

   * - pilot p
     - x * conj(p)
     - step added (re, im)
   * - 1 + j
     - 4 + 0j
     - 4, 0 (y = 64, 0)
   * - 1 - j
     - 0 + 4j
     - 0, 4
   * - -1 + j
     - 0 - 4j
     - 0, -4
   * - -1 - j
     - -4 + 0j
     - -4, 0

Update of P
~~~~~~~~~~~

With E = (e_r^2 + e_i^2) * 2^16 (at most 2^31) and the averaging shift k (0 to 16), the diagonal slot becomes

.. code-block:: text

   P' = P + floor((E - P + r) / 2^k),   r = 2^(k-1) for k > 0, else 0

computed in signed 34-bit arithmetic.
P' stays within 0 to 2^31.
P is updated under both rules, and also when the step of every coefficient rounds to zero.
A steady error of 10 + 10j lifts P from 0 towards 200 * 2^16, whose leading one is at bit 23, so s settles at 7.

Reports
-------

A report is the set of samples of one sync symbol on all four streams.
It becomes active with the first word accepted on any stream after the previous report ended.
A stream that has delivered its ``last`` word is held off.
The report ends when all four streams have delivered ``last`` and the last accepted sample has been written.
A completed report advances the pilots and counts in ``REPORTS``; with ``auto_flush`` it then starts a flush, and the streams stay held until the flush has ended.

A report can be abandoned by the ``abort`` command or by a BIST run.
From then on, each stream that has not delivered ``last`` has its words accepted and discarded up to and including its ``last``, and each stream that has delivered it stays held.
When all four have delivered ``last`` the abandoned report ends, counts in ``ABANDONED``, leaves the pilots unchanged and starts no flush.
The DSP therefore always completes a report, and no stream can start the next report while another is still in the old one.
After ``rst_n`` no report is active.

Flush
-----

A flush reads every row of slice 0, then slice 1 to 3, each from row 0 to row 511, and sends each row as two beats.
It is started by a completed report with ``auto_flush`` set, or by the ``flush`` command.
The error streams are held off while it runs.

The flush is credit based.
The top's output FIFO holds 16 beats.
The top grants a slice one row of credit only while the FIFO's free entries, less the beats already granted and not yet arrived, are at least two, and the slice reads a row only while it holds credit.
A low ``m_axis_tready`` therefore stops the grants and never drops a beat.
With ``m_axis_tready`` held at 1 the flush sends one beat every cycle, 4,096 beats in all, with no gap between slices.

A clear or a row access that is commanded during a flush waits until the flush has sent its last row.
BIST stops the flush after the rows already read, whose beats are still sent, sets ``flush_abandoned`` and releases the streams.

Quiesce
-------

A clear, a BIST run and a row access share one sequence.
The streams and the flush grants are held off, the pipelines drain (a fixed 12 cycles after the last issued operation), the operation runs, and the streams are released.
A clear issues one row clear to every slice every two cycles, 1,024 cycles for 512 rows.
A row access issues one operation to the addressed slice.

SRAM BIST ports are used only by BIST.
``A_MEN`` and ``A_BIST_MEN`` are 0 in the cycle before and the cycle after every change of ``A_BIST_EN``, as the memory's datasheet requires.

Slice pipeline
--------------

A slice accepts one operation every two cycles, and the top issues them only in even cycles of its own phase counter.
The slice keeps no phase of its own and times every access from the arriving ``smp_valid``, so a slice whose reset is released one cycle apart from the top's stays in step.
Each SRAM access serves one operation: reads fall in odd cycles of the top's phase and writes in even ones.

Counting from the handshake at the top's pins (cycle 0):

.. list-table::
   :header-rows: 1

   * - cycle
     - where
     - step
   * - 0
     - top
     - word accepted into the input register at the pins
   * - 1
     - top
     - band lookup, transport register to the slice
   * - 2
     - slice
     - sample in the slice's input register; mu * e, |e|^2 and the pilot products start
   * - 3
     - slice
     - read address at the SRAM pins
   * - 4
     - slice
     - row captured in the read registers at the SRAM outputs
   * - 5
     - slice
     - newest copy of the row selected; s found from its P
   * - 6
     - slice
     - every slot updated into the result register
   * - 7
     - slice
     - write data at the SRAM pins
   * - 8
     - slice
     - row written

The latency from handshake to write is 8 cycles against the limit of 10.
The SRAM's slow-corner clock-to-output of 6.4 ns leaves too little of the 8.33 ns period for logic, so the read registers sit at the SRAM pins and take the data alone.

Forwarding
~~~~~~~~~~

A sample reads its row two cycles after the previous sample and before that sample's write.
At the select stage (cycle 5) the row is therefore taken from the newest of:

#. the result register, if it holds the same row (the sample one slot ahead);
#. the write-pending register, if it holds the same row (two slots ahead);
#. the read register.

Rows three or more slots ahead have been written before the read.
The comparison uses the row address and the valid bit of each register, newest first, and the select signals are shared by all lanes, each lane taking only its own slot.
Sixteen back-to-back samples on one row thus chain at the full rate with no stall.

Lanes
~~~~~

The parameter ``LANES`` (4 or 8) sets the number of accumulate lanes in a slice.
With eight lanes, lane k updates slot k in cycle 6.
With four lanes, lane q serves the two slots of SRAM q in alternate cycles, the diagonal slot first, and each half row is selected in the cycle before its own update.
P is updated by one unit for both halves and written into the diagonal slot.

Throughput
----------

A report of 32,768 samples at the full rate takes 16,384 cycles of handshakes, since each stream accepts one word every two cycles.
The two figures below tile the time from the first handshake of a report to the last beat of its flush, measured at the ports with the precoder always ready.
Let T0 and T1 be the cycles of the report's first and last accepted words and T2 the cycle of the flush's last beat.

.. list-table::
   :header-rows: 1

   * - figure
     - definition
     - limit
   * - ``report_cycles``
     - T1 - T0 + 1 + 8, the 8 being the latency from handshake to row write
     - 16,400
   * - ``flush_cycles``
     - T2 - (T1 + 8)
     - 4,112

The flush sends 4,096 beats, so ``flush_cycles`` leaves 16 cycles for the drain, the report end and the round trip to the first beat.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 8.333 ns, 40 ns in scan
     - pipelines, register file, BIST, flush
   * - ``apb_pclk``
     - 20 ns
     - APB half of the bridge
   * - ``jtag_tck``
     - 50 ns
     - TAP and its data registers

The three clocks are asynchronous to each other.
Every crossing uses a two-flop ``vcu_sync`` or a handshake qualified by one:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - signal
     - scheme
   * - ``apb_pclk``
     - ``clk``
     - bridge request
     - synchronizer; address and data held while it is 1
   * - ``clk``
     - ``apb_pclk``
     - bridge acknowledge
     - synchronizer; read data and error held while it is 1
   * - ``jtag_tck``
     - ``clk``
     - BIST start toggle
     - synchronizer
   * - ``clk``
     - ``jtag_tck``
     - BIST done and busy
     - synchronizer; fail bits read only while done is 1, when they are static
   * - ``jtag_tck``
     - ``clk``
     - ``test_mode``
     - static during operation and test

Resets
------

Each clock domain has its own reset, asserted asynchronously and released through a ``vcu_reset_sync``, except the TAP, whose reset ``jtag_trst_n`` acts directly on assertion and release.
Each slice synchronizes ``rst_n`` itself.
The core half of the APB bridge is cleared by ``rst_n`` and also by ``apb_presetn`` synchronized onto ``clk``.
The bridge's address and data holding registers have no reset.

An asynchronous assertion of ``rst_n`` can fall inside an SRAM's setup window during a write, so every row is invalid after ``rst_n``.
The streams and the ``flush`` command stay refused until a clear or a BIST run has written every row.
The interface manual, section Resets, gives what a reset of each domain alone does to the others.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - setting
   * - ``func``
     - 120 MHz
     - ``test_mode`` 0, ``scan_en`` 0
   * - ``shift``
     - 25 MHz
     - ``test_mode`` 1, ``scan_en`` 1
   * - ``capture``
     - 25 MHz
     - ``test_mode`` 1, ``scan_en`` 0
   * - ``bist``
     - 120 MHz
     - ``test_mode`` 0, March C- engines running

Test
----

``test_mode`` comes from the TAP's SCAN register, so the chip's test controller needs only ``scan_en``, ``scan_in`` and ``scan_out``.
In test mode a ``vcu_clock_mux`` moves the APB half of the bridge onto ``clk``, every reset synchronizer but the TAP's is bypassed by ``rst_n``, and every SRAM wrapper forces its read data to zero.
This follows *Hybrid compression and logic BIST flow*, on keeping resets controllable and memory outputs known in test modes.
The TAP's reset is ``jtag_trst_n`` in every mode, so an ``rst_n`` pulse in capture cannot clear ``test_mode``.

Every other flip-flop is a scan flip-flop, clock gates included (``sg13g2_slgcp_1``, test enable on ``scan_en``).
Each slice has four chains and the top eight, placement-ordered and within 5% of each other in length, as *Logic BIST coverage and test time* recommends for shift time.
Top chain j runs through slice chains 2(j mod 2) and 2(j mod 2)+1 of slice j div 2, and through the top's own flip-flops near that slice's column.
A lockup latch (``sg13g2_dllrq_1``) ends every slice chain at the slice's ``scan_out`` pin, and one stands wherever a chain passes between the ``clk`` branch and the muxed APB branch.

Each slice runs March C- on its four SRAMs in parallel through their BIST ports:

.. code-block:: text

   up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)

with all-zero and all-one words, one operation a cycle.
A comparator and a sticky fail flag stand beside each SRAM.
