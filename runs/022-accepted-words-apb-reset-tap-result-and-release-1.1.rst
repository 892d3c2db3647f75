Accepted words, the APB acknowledge in a core reset, the TAP's fail bits, and release 1.1
=========================================================================================

Three faults of the top's RTL broke rules of the interface manual, and were repaired in commit 80a61ea.
The slice did not change, so its layout of run 020 stands and only the top was laid out again.

Faults and the failing run
--------------------------

* A word accepted at the pins but still in the input register was invisible to the commands.
  The quiesce drain ended with the word waiting, so a clear, a row access or a ``BAND`` write took effect before it.
  A ``flush`` or ``bist`` in the cycle of a report's first word was not refused or did not abandon the report, and an ``abort`` one cycle after the first word discarded it.
* ``rst_n`` cleared the core half of the APB bridge at once, while the APB half's acknowledge synchronizer, which only ``apb_presetn`` reset, could still complete the transfer with cleared read data or a lost write.
* The TAP captured the fail bits straight from ``clk`` beside a ``done`` two ``jtag_tck`` flops late, so right after a start or ``rst_n`` it read done 1, busy 0 and no fail, a pass that ``BIST_RESULT`` never held.

The repair lets an accepted word leave the input register at the next issue cycle whatever the streams' hold, decides its discard with the abandon in force when it is accepted, counts a report as open from its first accepted word for the refusals and the abandon, and restarts the drain on accepted words.
The acknowledge synchronizer has its own reset synchronizer on the APB clock, fed by ``apb_presetn`` and ``rst_n``.
The TAP reads a copy of the fail bits that only the edge setting ``done`` loads.

Bench run meet (commits 76dda2a and 84ac1c6) sweeps each case cycle by cycle and accepts only the orders that the rules allow, with the model's exact registers and rows.
On the RTL of commit 4cc272c it failed in every section, and on the repaired RTL it passed:

.. list-table::
   :header-rows: 1

   * - section
     - timings
     - failed before the repair
     - first failure
   * - 1, clear, ``row_write``, ``row_read``, ``BAND`` 3
     - 8 each
     - 8 of 8 each
     - ``1a clear, timing 1: read of 0a0 gave 0e95b021``
   * - 2, ``flush``
     - 16
     - 1
     - ``read of 00c gave 00000003``, flush running beside an active report
   * - 3, ``bist``
     - 16
     - 4
     - ``read of 00c gave 00000029``, expected 0x69
   * - 4, ``abort``
     - 30
     - 1
     - the report's 48 words not applied
   * - 5, ``rst_n`` in a read and a write
     - 48 each
     - 9 each
     - ``apb_pready set while rst_n is low, rst_n asserted 61.0 ns after the setup edge``
   * - 6, MBIST read after a start from the TAP, APB or ``rst_n``
     - 2, 10 and 11
     - 2, 4 and 7
     - ``MBIST read 00001: done with fail bits 0000, while BIST_RESULT held ffff``
   * - 7, a 3 ns ``rst_n`` pulse in test mode through a read on ``clk``
     - 48
     - 4, on the copy described below
     - ``4 test rst_n, timing 17: transfer of 014 gave 00000000``

Section 7 came from the first mutant draw of the repaired RTL, which left the acknowledge's reset without ``rst_n`` in test mode surviving (25 of 30, under the bar of 85%).
In test mode a pulse between two ``clk`` edges clears the request, the core half and its read data but not that synchronizer, and the still-selected transfer completes at once with read data 0.
The section fails on a copy of the RTL with that change at four timings and passes on the RTL.

Layout
------

The top was laid out again from the repaired RTL, each change judged at the routed stage with sign-off's parasitics and the project's checks.

.. list-table::
   :header-rows: 1

   * - layout
     - flow setup / hold, ns
     - sign-off setup / hold, ns
     - flat setup / hold, ns
     - finding
   * - repaired RTL (80a61ea, 8ca4dee)
     - 0.249 / 0.074
     - met
     - -0.094 / -0.014
     - ``err_valid`` to the 128 pilot state flops through the refusal of ``pilot_load``; a scan path between two FIFO entries
   * - pilot state on a clock gate, hold margin 0.15 ns (840882c)
     - 0.221 / 0.049
     - 0.173 / 0.122
     - 0.024 / 0.020
     - ``err_valid`` to the flush controller through the whole command decode
   * - refusal by the word applied last (bba29e3, ea93c2d)
     - 0.439 / 0.051
     - 0.381 / 0.133
     - 0.163 / 0.020
     - scan wire 4.69% of signal wire, over 4%, from 3,881 hold buffers on scan connections
   * - hold margin 0.1 ns (464406b)
     - 0.440 / 0.050
     - 0.382 / 0.092
     - 0.163 / 0.020
     - scan wire 3.78%, 1,016 hold buffers

Two faults of the scan stitching came out on the way.
The first chain end on a flop without a reset (the TAP's fail-bit copy, whose tie reaches it through two repair buffers) is refused since commit 8ca4dee.
The four-state run then found ``scan_out[1]`` unknown after reset, because chain 1 ended on a flush-merge capture register that has a reset but loads from FIFO entries without one; since commit ea93c2d an end flop's data cone must hold only registers with a reset.

Release run
-----------

``make signoff`` in a fresh clone of commit 1958003 (tag ``v1.1``), with its build folder under /var/cache and 8 threads, passed every step in 69 minutes:

.. code-block:: text

   PASS synth (8 s)
   PASS slice-layout (40 s)
   PASS slice-signoff (488 s)
   SIGNOFF PASS vcu_slice: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS top-layout (34 s)
   PASS top-signoff (2520 s)
   SIGNOFF PASS vcu_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   PASS checks (479 s)
   PASS slice-release (0 s)
   SIGNOFF PASS vcu_slice: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS top-release (391 s)
   SIGNOFF PASS vcu_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   PASS handoff (44 s)
   9 passed, 0 failed

The top's whole run held it to the kit's extra DRC rules (drc 2,517 s), and its release run left them out, as the command does over 10,000 cells (drc 685 s).
The record check passed against runs/signoff.csv, which the working tree's run with ``--record`` on the same layout had written (the top's DEF is the same, eb28b2959a8db337).
The slice's DEF and GDS equal those of release 1.0 (0fa1857c38837855 and 8881a11ec010b8d4).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 020)
     - release 1.1
   * - top setup and hold slack
     - 0.618 and 0.075 ns
     - 0.382 and 0.092 ns
   * - flat timing, setup and hold
     - 0.163 and 0.014 ns
     - 0.163 and 0.020 ns
   * - top cell area
     - 432,506 um2
     - 436,966 um2
   * - top chains
     - 1,594 to 1,596
     - 1,596 to 1,598
   * - top scan wire
     - 3.67%
     - 3.78%
   * - top drop, VDD and VSS
     - 0.903% and 0.610%
     - 0.903% and 0.610%
   * - power of the update pass
     - 185.1 mW
     - 184.4 mW
   * - top coverage, lines and branches
     - 877 and 416 of as many
     - 886 and 423 of as many
   * - top mutants, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - hand-off constraints against sign-off
     - 9.0 ps
     - 9.5 ps
   * - top GDS
     - 2301d55f39ba5249
     - 9c63fed6550ee8c3

The hand-off has 32 files.
``make top-eco`` ran once on this layout and sign-off's parasitics, outside the release: it took the top from 0.285 ns of setup and 0.092 ns of hold in its own timing to 0.406 ns and 0.110 ns, and the release does not use it.
CI (``.ci/run`` in a fresh clone, with ``env -i``) passed 14 of 14 steps in 4.8 minutes on commit 1958003.

Not checked or still open
-------------------------

* Section 1 sweeps the ``BAND`` write only right after a ``row_read``, where the pause makes a word wait; a ``BAND`` write alone during a stream is not swept.
* Sections 2 and 4 failed at only one timing before the repair, so a change of the earlier sections' timing can move the timing that matters.
* Section 6 leaves test mode with ``apb_presetn`` alone, since ``rst_n`` would clear the result that it reads, where the scan and BIST manual asks for both.
* The RTL's assertions are off from each pulse of section 7 to the next ``clk`` edge, because the simulator evaluates ``disable iff`` at clock edges only.
* Flat timing keeps 0.163 ns of setup and 0.020 ns of hold, and the hand-off constraints agree with sign-off within 9.5 of the allowed 10 ps.
* The VSS taps, LVS of the SRAMs by their pins, fill and ATPG stay as listed in the README.
