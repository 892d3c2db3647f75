Slice: outline from the measured growth
=======================================

Run 003 routed the slice at 55.0% utilization, since scan, the clock tree and repair had grown the netlist's cells (10,657 cells, 1,949 registers, 177,503 um2) by 41% against the floorplan's allowance of scan plus 15%.
Scan added 15.9%, and the clock tree and all repair together 22% on top of that.
The floorplan now allows 24% after scan, which makes the core 904.80 by 1,209.60 um (slice 912.48 by 1,217.16 um) for a planned 52%.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - utilization
   * - placement
     - 0.662
     - 0
     - -0.656 (before repair)
     - 45.6%
   * - clock tree
     - 0.500
     - 0
     - 0.100
     - 49.1%
   * - global route, before repair
     - -0.620
     - -15.8
     - -0.053
     - 49.1%
   * - routed, extracted
     - 0.089
     - 0
     - 0.088
     - 50.9%

Detailed routing and the check after the fillers found no violation, and no antenna violation was left.
The floorplan check now holds a routed slice to 52% within two points, and a placed one to between 45.2% (52% less the 15% still to come) and 54%.

A static drop estimate on the routed slice, at the typical corner with an input activity of 0.2 (41.8 mW, of which the SRAMs take 17.8 mW) and the supplies fed at the TopMetal1 pins, gave 0.34% on VDD and 0.42% on VSS.
The slice's share of the limit is 0.6% at the workload's power, which was not known here, so this is an estimate and leaves little room if the workload draws much more.
