Slice: sign-off passes
======================

The routed slice of run 007 (RTL of commit f19eadc, flow of commit 85144a8) was signed off in one whole run with ``--record``, which wrote runs/signoff.csv.
The verdict was SIGNOFF PASS with 28 checks passed, in every mode (``func``, ``shift``, ``capture``, ``bist``) at the slow, typical and fast corners.
The run before it on the same layout (006c, without ``--record``) failed only the record check, since runs/signoff.csv did not exist yet.

.. code-block:: text

   PASS  slack        84 of 84 items passed
   PASS  electrical   37 of 37 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   SIGNOFF PASS vcu_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 006b
     - this run
   * - setup slack, slow corner
     - -0.436 ns
     - 0.285 ns
   * - hold slack, fast corner
     - 0.072 ns
     - 0.055 ns
   * - ports without a buffer
     - 122
     - 0
   * - clock skew
     - 0.353 ns
     - 0.255 ns
   * - port skew
     - 0.143 ns
     - 0.072 ns
   * - power in the update window
     - 43.1 mW
     - 43.0 mW
   * - static drop
     - 0.08%
     - 0.09% (1.13 mV), against 0.6%
   * - standard-cell area
     - 251,427 um2
     - 251,587 um2
   * - synthesized and placed cells
     - 10,653 and 14,800
     - 11,157 and 14,615

The equivalence of the final netlist with the RTL rests on proof for all but 19 of 7,326 compare points, in the squared error of the step unit, which passed 20,000 random cycles.
Not judged by this run: flat timing across the hierarchy, scan shift through the chains and the four-state reset simulation, which the project's own checks cover at the top.
