Hermitcrab-VCU specification
============================

Hermitcrab-VCU tracks the crosstalk coefficients of an eight-line VDSL2 17a vectoring group.
The DSP sends one error sample for each victim line and tone of a sync symbol.
For each sample the block updates the victim's coefficients against the seven other lines for the tone's group of 16 tones, and after each report it streams the updated rows to the adjacent precoder.
It is built on IHP SG13G2 at 120 MHz as four identical hardened slices in a top that holds the shared logic.
Ports and registers are given in the *Hermitcrab-VCU interface* manual.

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
For P = 0 under normalized LMS, h = 20 and every rounded step is zero, since the magnitude of y is at most 65,280.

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
Whether a word is applied or discarded is decided in the cycle of its acceptance, so a word accepted before ``STATUS.abandoning`` rises, in the cycle after the request, is applied.
When all four have delivered ``last`` the abandoned report ends, counts in ``ABANDONED``, leaves the pilots unchanged and starts no flush.
A report whose end falls while a clear, BIST run or row access is in progress ends once that operation has finished.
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
BIST stops the flush after the rows already granted, whose beats are still sent, and releases the streams.
If rows remained it sets ``flush_abandoned``, and otherwise the flush counts in ``FLUSHES``.

Quiesce
-------

A clear, a BIST run and a row access share one sequence.
The streams and the flush grants are held off, the pipelines drain, the operation runs, and the streams are released.
The hold stops only new handshakes, and a word already accepted leaves the input register at the next issue cycle.
The drain lasts until 12 cycles have passed with no word accepted or leaving the input register and no operation issued.
A clear issues one row clear to every slice every two cycles, 1,024 cycles for 512 rows.
A row access issues one operation to the addressed slice.

SRAM BIST ports are used only by BIST.
``A_MEN`` and ``A_BIST_MEN`` are 0 in the cycle before and the cycle after every change of ``A_BIST_EN``, as the memory's datasheet requires.

Slice pipeline
--------------

A slice accepts one operation every two cycles, and the top issues them only in even cycles of its own phase counter, the cycles at whose end its transport register loads.
The slice keeps no phase of its own and times every access from the arriving ``smp_valid``, so a slice whose reset is released one cycle apart from the top's stays in step.
Each SRAM access serves one operation: reads fall in odd cycles of the top's phase and writes in even ones.

Counting from the handshake at the top's pins (cycle 0), each step below takes place during the cycle named.
The slice numbers its own stages from its input register (stage 2), one less than the top's cycle.

.. list-table::
   :header-rows: 1

   * - cycle
     - slice stage
     - step
   * - 0
     -
     - word on the pins, taken into the input register at the end of the cycle
   * - 1
     -
     - band lookup into the transport register
   * - 2
     -
     - transport register drives the slice's ports
   * - 3
     - 2
     - operation in the slice's input register; mu * e, the squared error and the pilot products start
   * - 4
     - 3
     - read address at the SRAM pins; the SRAM reads at the end of the cycle
   * - 5
     - 4
     - row at the SRAM outputs, captured at the end of the cycle in the read registers beside them
   * - 6
     - 5
     - newest copy of the row selected; s found from its P
   * - 7
     - 6
     - every slot updated into the result register
   * - 8
     - 7
     - result held in the result register, where the next sample's select stage finds it
   * - 9
     - 8
     - write data and address at the SRAM pins; the SRAM writes at the end of the cycle

The latency from handshake to row write is 9 cycles, or 10 for a word that arrives in the odd phase and waits one cycle in the input register, against the limit of 10.
The top needs three registers ahead of the slice's input register: the pin register, because the error inputs arrive 5.4 ns into the period, the transport register, because every slice port is registered on both sides, and the band lookup between them.
The SRAM's slow-corner clock-to-output of 6.4 ns leaves too little of the 8.33 ns period for logic, so the read registers sit at the SRAM pins and take the data alone.

Forwarding
~~~~~~~~~~

A sample reads its row two cycles after the previous sample and before that sample's write.
At the select stage (slice stage 5) the row is therefore taken from the newest of:

#. the result register, if it holds the same row (the sample one slot ahead);
#. the write-pending register, if it holds the same row (two slots ahead);
#. the read register.

Rows three or more slots ahead have been written before the read.
The comparison uses the row address and the valid bit of each register, newest first, and the select signals are shared by all lanes, each lane taking only its own slot.
Sixteen back-to-back samples on one row thus chain at the full rate with no stall.

Other operations
~~~~~~~~~~~~~~~~

A slot write reads the row, replaces its slot and writes the row back, with the bit mask limiting the write to the slot's half of one SRAM.
A sample right behind it on the same row therefore takes the new value by forwarding.
A row read and a flush row are taken from the read registers, not from the forwarded copy, which is correct because they are issued only while no sample is in flight.
A row clear writes zeros and ``P_INIT`` into the diagonal slot, without a read.
If a slot write puts P above 2^31, the next update is computed modulo 2^32.

The slice's flush unit counts rows from 0 and stops after row 511 until the next ``fl_start``.
Credit that a slice holds when BIST starts is kept, because the top waits until every granted row has arrived before it starts the engines.

The March C- engine compares each read with the expected word in the cycle after it is captured in the read registers, two cycles after the read, because the macro's clock-to-output leaves no time for a 64-bit comparator in the capture cycle.

Lanes
~~~~~

The parameter ``LANES`` (4 or 8) sets the number of accumulate lanes in a slice.
With eight lanes, lane k updates slot k in slice stage 6.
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
     - T1 - T0 + 1 + 9, the 9 being the latency from handshake to row write
     - 16,400
   * - ``flush_cycles``
     - T2 - (T1 + 9)
     - 4,112

The flush sends 4,096 beats, so ``flush_cycles`` leaves 16 cycles for the report end and the round trip to the first beat.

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
     - BIST start request, held until acknowledged
     - synchronizer
   * - ``clk``
     - ``jtag_tck``
     - BIST start acknowledge
     - synchronizer
   * - ``clk``
     - ``jtag_tck``
     - BIST done and busy, and the fail bits
     - synchronizer for done and busy; the fail bits come from a copy on ``clk`` that is loaded only in the edge that sets done, and Capture-DR takes them only while the synchronized done is 1
   * - ``jtag_tck``
     - ``clk``
     - ``test_mode``
     - static during operation and test

The copy of the fail bits is cleared neither by a start nor by ``rst_n``.
Done rises in the edge that loads the copy and takes two ``jtag_tck`` edges through the synchronizer, so the copy has settled whenever the synchronized done reads 1.

Resets
------

Each clock domain has its own reset, asserted asynchronously and released through a ``vcu_reset_sync``, except the TAP, whose reset ``jtag_trst_n`` acts directly on assertion and release.
Each slice synchronizes ``rst_n`` itself.
The core half of the APB bridge is cleared by ``rst_n`` and also, synchronously, by ``apb_presetn`` passed through a two-flop ``vcu_sync`` onto ``clk``.
Both edges of that clear are thus synchronous to ``clk``, so an APB reset never ends a register write part-way through a cycle.
The APB half's acknowledge synchronizer (two flops on ``apb_pclk``) is reset by ``apb_presetn`` and also by ``rst_n``, through a ``vcu_reset_sync`` of its own on the APB clock, which asserts asynchronously and releases after two ``apb_pclk`` edges.
``apb_pready`` therefore stays 0 while ``rst_n`` is low and until the core half has executed the transfer after the release.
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
This follows *Hybrid compression and logic BIST flow*, sections 2.1 and 2.2, on keeping resets controllable and memory outputs known in test modes.
The TAP's reset is ``jtag_trst_n`` in every mode, so an ``rst_n`` pulse in capture cannot clear ``test_mode``.

Every other flip-flop is a scan flip-flop, clock gates included (``sg13g2_slgcp_1``, test enable on ``scan_en``).
Each slice has four chains and the top eight, placement-ordered and within 5% of each other in length, as *Logic BIST coverage and test time*, section Key points, item 3, recommends for shift time.
Top chain j runs through slice chains 2(j mod 2) and 2(j mod 2)+1 of slice j div 2, and through the top's own flip-flops near that slice's column.
A lockup latch (``sg13g2_dllrq_1``) ends every slice chain at the slice's ``scan_out`` pin, and one stands wherever a chain passes between the ``clk`` branch and the muxed APB branch.

Each slice runs March C- on its four SRAMs in parallel through their BIST ports:

.. code-block:: text

   up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)

with all-zero and all-one words, one operation a cycle.
A comparator and a sticky fail flag stand beside each SRAM.

Floorplan
---------

The slices stand in a row across the die, below a band along the north edge that holds the top's own logic.
Samples enter from the north, flow south into each slice, and come back north as flush rows, which the band carries east to the precoder.

Slice
~~~~~

A slice is portrait, 912.48 um wide and 1,205.82 um high, with its four SRAMs in one column at its centre.
Each SRAM is 784.48 by 191.34 um, and in orientation R0 all its signal pins lie on Metal2 along its south edge.
From north to south the slice holds:

.. list-table::
   :header-rows: 1

   * - region
     - orientation
     - content
   * - control strip
     -
     - port registers, input registers, step unit, flush control and BIST engine
   * - SRAM0
     - R0
     - slots 0 and 1, pins facing band A
   * - band A
     -
     - lanes 0 to 3, the read registers of SRAM0 and SRAM1, and the half-row multiplexer
   * - SRAM1
     - MX
     - slots 2 and 3, pins facing band A
   * - SRAM2
     - R0
     - slots 4 and 5, pins facing band B
   * - band B
     -
     - lanes 4 to 7 and the read registers of SRAM2 and SRAM3
   * - SRAM3
     - MX
     - slots 6 and 7, pins facing band B

SRAM1 and SRAM2 stand back to back, since neither has pins on the edges that meet.
Along a pin edge, data bits 31:0 (slot 2q) lie in the west half and bits 63:32 (slot 2q+1) in the east half, with the address and control pins at the centre.
Each lane is placed under the pins of its own slot, so band A has lanes 0 and 2 in its west half and lanes 1 and 3 in its east half, and band B has lanes 4 and 6 west and lanes 5 and 7 east.
The read registers sit at the DOUT pins, because the macro's clock-to-output of 6.4 ns leaves 1.68 ns of the period, after the setup uncertainty, for the wire and the register's setup.

Every slice pin lies on the north edge, on Metal4.
From west to east the pins form three groups: the operation and setting inputs (``smp_``, ``cfg_``), then clock, reset, test and BIST, then the flush outputs (``fl_``).

Side channels
~~~~~~~~~~~~~

The SRAMs block Metal1 to Metal4 over their whole area, and Metal5 runs east and west, so no wire can cross an SRAM from north to south.
Every wire between the control strip and a band therefore runs in the side channels, 60 um wide, west and east of the SRAM column.
The channels beside SRAM0 carry the most, since everything between the control strip and either band passes them.
Band B's half row is multiplexed with band A's in band A, so that one 128-bit bus passes SRAM0, and the diagonal slot's P uses one 32-bit path whichever band holds it.

.. list-table:: Wires beside SRAM0, both channels
   :header-rows: 1

   * - group
     - direction
     - wires
   * - half row for the flush and row reads
     - north
     - 128
   * - P of the diagonal slot, to the step unit
     - north
     - 32
   * - updated P, or ``P_INIT`` for a row clear
     - south
     - 32
   * - step x, or the value of a slot write
     - south
     - 32
   * - shift h
     - south
     - 5
   * - operation: valid, op, victim and slot
     - south
     - 9
   * - row address
     - south
     - 9
   * - SRAM enables and slot write enables
     - south
     - 11
   * - forwarding selects
     - south
     - 2
   * - pilots
     - south
     - 16
   * - BIST enable, controls, address, data and compare
     - south
     - 15
   * - BIST fail flags
     - north
     - 4
   * - ``scan_en``, ``test_mode`` and four chains down and back
     - both
     - 10
   * - clock and reset, each at double spacing
     - south
     - 4
   * - total
     -
     - 309

Metal2 and Metal4 run north and south at a pitch of 0.48 um in the kit's technology LEF, which gives 4.17 tracks per um for the two layers together.
Metal1, Metal3 and Metal5 run east and west at 0.42 um (2.38 tracks per um each) and take the turns into the bands.
A 60 um channel thus has 250 north-south tracks.
The west channel carries slots 0 and 2 of the half row and the east channel slots 1 and 3, so each carries 64 bus wires and about half of the other 181, about 155 wires or 62% of its tracks, against the budget of about 70%.
Without the multiplexer in band A and the shared P path, the channels would carry 501 wires on 500 tracks, and the fixed count of 309 would still fill 82% of channels 45 um wide.

The channels beside SRAM1 and SRAM2 carry band B's half row and P into band A, the updated P back, and band B's share of the control, about 290 wires, so the same width serves them.

A grid strap that drops a via stack onto a cell row blocks about nine tracks of Metal2 and of Metal4 along the channel's whole length, so a few straps would take a channel past 70%.
The channels therefore hold no cell rows, so that the grid drops no via stacks there.
No repeaters are needed there, since a channel wire is at most about 1 mm long, about 0.5 kohm and 0.17 pF on Metal2, which its driver in the control strip or a band charges in well under 0.5 ns.

Top
~~~

The slices stand side by side, ``u_slice0`` at the west to ``u_slice3`` at the east, with plain channels of 30 um between them that hold no cells.
The band along the north edge, 638.82 um high, holds the top's logic and the flush FIFO.
Each stream's input stage stands above its own slice, next to the stream's pins.
The flush merge takes each slice's half rows at the slice's column and passes them east to the FIFO and the output register beside the precoder pins.
The register file, the APB bridge, the TAP and the BIST controller lie at the west end of the band, beside their pins.
About 140 flush wires run east along the band, against about 1,290 east-west tracks of Metal3 and Metal5 in its height.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - position
   * - north
     - ``err_valid[i]``, ``err_ready[i]``, ``err_data[32i+31:32i]``
     - above slice i
   * - north
     - ``clk``, ``rst_n``
     - at the centre
   * - east
     - ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tdata``, ``m_axis_tlast``, ``m_axis_tuser``
     - within the north band
   * - west
     - APB, JTAG and scan ports
     - within the north band
   * - north and south
     - power taps
     - given under Power

The outline is about 2:1, and is fixed at RTL freeze.

Power
-----

Inside a slice, Metal1 rails run along the cell rows, Metal5 straps cross the SRAMs' Metal4 supply pins, and TopMetal1 straps run north and south over the whole slice.
The TopMetal1 straps join the rails and the Metal5 straps, and they are the slice's supply pins.
The top adds TopMetal2 straps, which run east and west over the whole die and are joined to every slice strap they cross, and TopMetal1 straps of its own in the north band.
The TopMetal2 straps are 10 um wide, with VDD and VSS alternating every 50 um, and signal wires on TopMetal2 keep the kit's recommended 5 um from them (rule TM2.bR, for a line wider than 5 um over a run of more than 50 um), by blockages that the route step places beside each strap.

VDD and VSS each enter at five TopMetal2 taps from the chip's grid, placed at fractions of the die's width.
These ten taps are the top's only supply sources in the drop analysis.

.. list-table::
   :header-rows: 1

   * - edge
     - VDD
     - VSS
   * - north
     - 1/6, 1/2 and 5/6 (629.92, 1,889.76 and 3,149.60 um)
     - 1/3 and 2/3 (1,259.84 and 2,519.68 um)
   * - south
     - 1/3 and 2/3 (1,259.84 and 2,519.68 um)
     - 1/6, 1/2 and 5/6 (629.92, 1,889.76 and 3,149.60 um)

The positions in um are for the width of 3,779.52 um, on the outermost TopMetal2 straps.
Each rail thus has taps on both edges, and the two nets alternate along each edge.

The static drop limit is 2% per rail at 1.25 times the power of the sustained update pass.
The drop is proportional to the current, so at the power that the workload run measures the limit is 2% / 1.25 = 1.6%.
A cell in a slice sees the top's drop at the slice's TopMetal1 pins plus the slice's own, so the two levels share the 1.6%.
The slice gets 0.6% and the top 1.0%, which at the typical supply of 1.20 V are 7.2 mV and 12 mV.
The top's share is the larger because its straps carry the current of all four slices from taps at the die's edges, while a slice's cells draw from straps directly above them.

Sizes and margins
-----------------

The plan estimated 15,000 cells a slice and 12,000 in the top.
At the first synthesis the slice came to 10,653 cells with eight lanes, the most that the parameter allows, so the planned slice size is corrected to the measured one and nothing was added or cut to reach the estimate.
``LANES`` stays at 8: four lanes saved only 275 cells.
After the forwarding path of P was split off, the slice synthesizes to 11,157 cells (10,348 of logic, 2,015 registers), and the top to 12,317 of its own (run 022).
Scan, the clock tree, repair and port buffers then grow the slice's cell area by 17% from the netlist, and the outline is sized for that.

Slice utilization is the standard-cell area over the core area less the macros.
Sign-off's own utilization figure counts the macros as well, so the same slice reads 94% there.

.. list-table:: Slice, measured on the routed slice of run 007
   :header-rows: 1

   * - figure
     - value
     - derivation
   * - cells, synthesized and placed
     - 11,157 and 14,615
     - scan, tree, repair and port buffers add the rest
   * - standard-cell area
     - 251,587 um2
     - routed
   * - SRAM area
     - 600,410 um2
     - 4 x 784.48 x 191.34 um
   * - core
     - 904.80 x 1,198.26 um
     - SRAM width and two 60 um channels, and the height that gives 52% with the measured growth
   * - die
     - 912.48 x 1,205.82 um, 1,100,287 um2
     - the core and its margins, on the row grid
   * - utilization
     - 52.0%
     - the project's check on the routed slice
   * - pins
     - 269 on the north edge
     - the slice's ports

.. list-table:: Top, measured at placement (run 004)
   :header-rows: 1

   * - figure
     - value
     - derivation
   * - width
     - 3,779.52 um
     - four slices, three 29.76 um channels and two 20.16 um edge margins
   * - height
     - 1,890.00 um
     - half the width, for the 2:1 outline
   * - die area
     - 7,143,293 um2
     - width times height
   * - north band
     - 638.82 um high
     - what the outline leaves above the slices
   * - top's own cells
     - 12,399 synthesized, 15,619 placed
     - placement adds buffers, scan and repair
   * - band utilization
     - 16%
     - the top's cell area over the band
   * - cells in all, as placed
     - about 74,000
     - four slices of 14,615 and the top's 15,619

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit f19eadc, the last change that a sign-off report called for (the forwarding path of P, run 006).
The outline is fixed with it: the slice at 912.48 by 1,205.82 um from its measured 52.0% utilization, and the top at 3,779.52 by 1,890.00 um, 7,143,293 um2, from four slices in a row and the 2:1 ratio.
A later change of the RTL needs a reason from a report, a review or a failing test, named in its commit.
The band's height is what the 2:1 outline leaves above the slices.
The top's cells fill a sixth of it, which leaves room for the error streams' wires down to the slices and for the flush merge along it.

The latency from the handshake at the top's pins to the row write is 9 cycles, or 10 when a word waits for the phase, against the limit of 10 (Slice pipeline).
The top takes cycles 0 to 2 (the input register at the pins, the band lookup into the transport register, and the boundary), and the slice takes cycles 3 to 9.
No spare cycle is left, so timing must be met without adding registers between the pins and the write.
Every register added between the read and the write puts one more row in flight, which the forwarding must then cover.

.. list-table:: Margins
   :header-rows: 1

   * - margin
     - figure
     - against
   * - latency, handshake to row write
     - 9 cycles, 10 after a phase wait
     - 10 cycles
   * - side channel beside SRAM0
     - 62% of tracks by the budget above; about 391 signals measured on the placed slice, 78% (run 003)
     - about 70%; the routed slice is clean, with no cell rows in the channels
   * - SRAM output to read register
     - 1.68 ns for wire and setup
     - 8.333 ns period, less 6.4 ns clock-to-output and 0.25 ns uncertainty
   * - static drop, slice and top
     - shares of 0.6% and 1.0%
     - 1.6% at the workload power
