Top: chain order, clock tree and routing
========================================

Run 004 placed the top with each chain ending on a slice's lockup latch.
Every ``scan_out`` path then started on a falling edge and crossed the die to the west pins, and missed the port budget of 40% of the 8.333 ns period by up to 1.803 ns.
The four-state reset check also saw every ``scan_out`` unknown after reset, since the latch has no reset of its own in use and the flops before it had none either.

Chain order
-----------

Each top chain is now a loop through one eighth of the top's flops, counted by height from the south.
It starts at the stripe's west end, runs east along the stripe's upper half, and comes back west along its lower half to end at the west end.
The two chains of its slice are spliced in where the detour to the slice's scan pins costs least, so the slice's lockup latch now drives a top flop a few hundred um away.
The last flop of each chain is on ``clk``, has a reset and is no synchronizer stage, so ``scan_out`` is known from reset on.
The flops of the muxed APB branch form one stretch in their chain, with a lockup latch before and after it.

Equivalence with the RTL then failed on the slices' scan inputs, which the RTL ties to 0 and the layout joins to the chains.
Sign-off's list of inserted ports takes ports of the top only, and an entry naming ``u_slice*/scan_in*`` stopped the ``rtl`` and ``equiv`` checks:

.. code-block:: text

   ERROR equiv   error run: [[inserted]] ports: u_slice*/scan_in* matches no port of the final netlist
   FAIL  equiv   fail macros: 16 of 480 macro inputs differ from the synthesised netlist: u_slice3/scan_in[0], ...

(the second line with the entry removed).
Each slice scan input now passes an AND gate with ``scan_en``, which holds it at 0 outside shift as the RTL does.
Both checks then passed (6 of 6 items each), compared with ``scan_en`` at 0.
The project's chain checks follow these gates like buffers.

The placement check refused run 004's layout under the new rule, and passes the new one:

.. code-block:: text

   FAIL chains: chain 0 ends on u_slice0, not on a scan flop of the top
   ...
   FAIL chains: chain 7 ends on u_slice3, not on a scan flop of the top

.. list-table::
   :header-rows: 1

   * - chain
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - flops
     - 1,594
     - 1,595
     - 1,594
     - 1,595
     - 1,594
     - 1,595
     - 1,594
     - 1,596
   * - lockup latches
     - 2
     - 4
     - 4
     - 4
     - 4
     - 2
     - 2
     - 2

The chains are 0.13% apart.
Scan shift through all eight chains of the routed netlists passed, as did the four-state check, in which ``scan_out`` is now known from reset on.

Scan wire
---------

The routed scan wire counts the branches that serve scan inputs alone, against the specification's 4% of the routed signal wire.
Three orders of the flops missed it.
The top's flops lie between 0.9 and 3.3 mm from the west edge, so every chain runs about a millimetre from its ports to its first flop and back from its last, and each chain spans the band's width twice.

.. list-table::
   :header-rows: 1

   * - order
     - scan wire (um)
     - share
   * - loops in stripes, columns in U order
     - 122,998
     - 5.28%
   * - the same, 2-opt on each chain
     - 114,480
     - 4.95%
   * - placement density 0.7
     - 108,810
     - 4.87%
   * - scan ports at their stripes' height
     - 106,277
     - 4.82%
   * - incremental placement after stitching
     - 80,754
     - 3.68%

The routed signal wire fell with the denser placement from 2.33 m to 2.20 m, and stayed at 2.19 m after the last step.
Reordering alone could not reach the target.
By the cells' places, 17,453 um of the fourth order ran between the ports and the chain ends, 10,755 um to and from the slices and 70,485 um between the flops.
A nearest-neighbour order with full 2-opt, tried outside the flow on the same places, gave 83,318 um for the flops and ports against 87,938 um, and stripes, columns, 2 by 4 and 4 by 2 regions came within 4% of each other.

A second, incremental global placement after stitching sees the chains and draws each flop towards its neighbours in them.
The flops then lie a little further apart by their places (105,231 um between chain elements), but the scan connection mostly follows the functional wiring of the flop before it, and the wire that serves scan alone fell by a quarter.
Timing did not suffer (routed WNS 1.229 ns against 1.194 ns).
The placement check, which counts each net's half perimeter, reads 3.32% and passes.

Clock tree and routing
----------------------

The tree balances the slices' clock pins against the top's flops with the insertion delay of the slice's timing view (0.97 to 1.38 ns at the slow corner).
It has 11 levels on ``clk`` and 4,709 sinks.
A diode (``sg13g2_antennanp``) stands beside each of the 1,076 slice inputs and gates that a slice output drives, since the slice's view has no antenna figures.
Signal routing goes up to TopMetal2, the only layer free over the slices.
Global routing reported no overflow, detailed routing ended with no violation, and the check after the fillers found none.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - cell area (um2)
   * - placement (run 004)
     - -1.803
     - -9.000
     - 0.244
     - 399,522
   * - placement
     - 0.729
     - 0
     - 0.228
     - 400,311
   * - clock tree
     - 0.749
     - 0
     - 0.074
     - 418,181
   * - global route
     - 0.601
     - 0
     - 0.061
     - 424,038
   * - routed, extracted (flow)
     - 1.229
     - 0
     - 0.074
     - 425,793

The flow's figures are at the slow corner with 5% OCV and sign-off's RC factors, and hold at the fast corner.
The routed signal wire is 2.19 m, most of it on Metal3 and Metal5, and about 25 mm on TopMetal1 and TopMetal2.
