Slice: first sign-off runs
==========================

The sign-off command ran whole on two routed slices, each copied out of the flow's build folder first so that later flow runs could not change it underneath.
Run 006a took the slice routed at 08:27 from the flow of commit 7ff1eba, run 006b the slice routed at 09:16 from commit 68b3672 (read registers fixed at the SRAM pins, run 003).
Each took about ten minutes on six cores.

.. list-table::
   :header-rows: 1

   * - check
     - 006a
     - 006b
   * - routing
     - FAIL, 1,800 spacing and cut faults near the east side channel
     - PASS, no marker
   * - antenna
     - FAIL, 85 nets, worst ratio 882 on ``bist_start``
     - PASS
   * - drc, lvs
     - FAIL, 50 shorts
     - PASS
   * - slack, setup at slow
     - -1.546 ns, 183 endpoints
     - -0.436 ns, 30 endpoints
   * - electrical
     - FAIL, slew on reset pins, 399 fF on read registers
     - FAIL, 122 ports with no buffer
   * - every other check
     - PASS
     - PASS

Run 006b passed 26 checks.
Its figures: hold slack 0.072 ns at the fast corner, clock skew 0.353 ns, port skew 0.143 ns, power 43.1 mW in the workload's update window, static drop 1.0 mV (0.08%) against the slice's share of 0.6%, 14,800 placed cells and 251,427 um2 of standard cells.

The worst setup path of 006b runs from the forwarding select ``take_result`` to the normalization shift in the step unit.

.. code-block:: text

   u_coef_pipe.take_result/Q        2.54 ns
   select tree, 3 inverters, fanout buffer          5.04 ns
   diagonal slot mux across both lane bands         7.89 ns
   rebuffer, 347 fF                                 9.39 ns
   leading-one search, u_step.shift[3]/D           11.16 ns   slack -0.436 ns

Half of the path is the fan-out of the take flags to all 256 select muxes, and most of the rest is the mux of the diagonal slot across lane bands 500 um apart.
The RTL now holds the diagonal of the result and of the write-pending row in 32-bit registers beside the power unit, selected by own copies of the take flags (commit f19eadc).
The flow's own extracted timing read +0.071 ns on the same layout, against -0.436 ns in sign-off, so the flow's extraction does not yet match sign-off's; the next layout run repairs against sign-off's parasitics.

The missing port buffers are a step that the slice flow lacks.
The record check has no row yet, since runs/signoff.csv is written only by a run with ``--record``.
