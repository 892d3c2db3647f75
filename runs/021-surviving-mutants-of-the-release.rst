Surviving mutants of the release run
====================================

The release run (run 020) left four mutants that the survivor table of the verification manual did not yet give: the forwarded P register of the full-width coefficient pipeline with one bit inverted at its output, in slice 2 (bit 27) and slice 1 (bit 4), its load enable inverted, and ``p_fraction[0]`` stuck at 1.
Each was applied by hand to a copy of the RTL outside the project and run through all eleven bench runs with the sign-off command's bench command line.

.. list-table::
   :header-rows: 1

   * - mutant
     - copy of the RTL
     - result
   * - forwarded P, bit inverted at the register's output
     - the inversion with the hold taken from the inverted output, as in the command's mutated netlist
     - all 11 runs pass
   * - the same bit inverted at the select alone
     - ``power_select`` reads the inverted bit
     - stalls, hazards, bands and resets fail in both slices
   * - forwarded P, load enable inverted
     - ``if (!pending_load)`` in all four slices
     - all 11 runs pass
   * - ``p_fraction[0]`` stuck at 1
     - ``p_fraction | 1``
     - all 11 runs pass

The forwarding is exercised in every slice, so no run was added.
The mutated register holds through its own output, so the inverted bit alternates after a load, and P is read from it only in the second cycle after the load, because operations enter the slices only at the end of even cycles.
The inverted load enable loads the same value one cycle later, and ``p_fraction[0]`` is the existing row on the power unit's rounding.
The first two now have rows of their own in the verification manual, section Coverage and mutants.

``signoff run --only lock,design,bench,coverage,mutants`` on the release's RTL and bench drew the same mutants at both levels: top 26 of 30 and 18 of 20 in 3.5 minutes, slice 27 of 30 and 14 of 20 in 2.2 minutes, lines and branches 100% at both levels.
No RTL, test input or bench changed.
