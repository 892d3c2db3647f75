Top: crossings, power and static drop on the final layout
=========================================================

With the stale crossing entry removed (commit b1fe4dd), sign-off's crossings, power and drop checks ran on the final top of run 010 (``--only crossings,power,ir``).

.. code-block:: text

   PASS  crossings    15 of 15 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   figures: power_mw=185.11

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - power in the workload's update window
     - 185.1 mW, of which the four slices 172.0 mW
   * - static drop at the ten taps
     - 10.8 mV, 0.90% against the top's share of 1.0%
   * - slice's own drop (run 009)
     - 0.09% against its share of 0.6%

The two levels together drop about 1.0% at the measured power, against 1.6% (2% at 1.25 times that power).
The top's share leaves little margin, because its current enters at ten taps on the die's edges and crosses the band on TopMetal2 to the slices.

Gate-level runs
---------------

The gate-level check (``--only gatesim``) then ran every bench run on the top's synthesized and final netlists, from three random starts and from all ones.

.. code-block:: text

   PASS  gatesim      22 of 22 items passed, 154 s

Among them, runs ``mbist`` and ``mbist_fault`` start BIST from APB and from JTAG on the final netlist, so memory BIST passes on all 16 macros from both ports, and the fault run sees exactly the fail bits of the faulty macros.
