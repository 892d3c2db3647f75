Slice: port buffers and sign-off's wire capacitance
===================================================

Run 006 found two faults of the flow on the routed slice: no buffer stood at 122 ports, and the flow's extracted slack (+0.071 ns) was 0.5 ns better than sign-off's (-0.436 ns).
The slice was since resynthesized with the diagonal slot's own forwarding path (184,622 um2 of cells, 2,015 registers).

The flow now puts a buffer on every port, scan ports included, after the chains are stitched.
Sign-off reads the slow corner with the extraction's capacitance times 1.12 and the fast one times 0.88, while the flow estimated with nominal values and extracted with the nominal rules.
The flow's estimates now scale each layer's capacitance by the same factors per corner, and the repair on extracted wires keeps 0.65 ns of setup slack, since the remaining difference is up to 0.63 ns on long nets with small drivers:

.. code-block:: text

   u_coef_pipe.g_sram[2].read_data[9] -> u_march.fail[2]
                       flow, extracted     sign-off
   rebuffer4717/Y      171 fF              188 fF
   u_march._0628_/Y    215 fF              241 fF
   slack               +0.494 ns           -0.139 ns

A try with ``set_signoff_aim`` was dropped: it read the reset's recovery paths, which the constraints bound by ``set_max_delay -ignore_clock_latency``, from the tree's mean arrival, reported -1.93 ns on them and grew the cell area by 14% in repairs.

The outline allows 17% after scan, the growth measured on this netlist, so the routed slice lands on 52.0%.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - utilization
   * - placement
     - 0.677
     - 0
     - -0.628 (before repair)
     - 48.4%
   * - clock tree
     - 0.467
     - 0
     - 0.100
     - 51.5%
   * - global route, before repair
     - 0.137
     - 0
     - -0.055
     - 51.5%
   * - routed, extracted (flow)
     - 0.694
     - 0
     - 0.094
     - 52.0%

The core is 904.80 by 1,198.26 um and the slice 912.48 by 1,205.82 um.
Detailed routing, the antenna check and the check after the fillers found no violation.
The four chains hold 503, 504, 504 and 504 flops, with an estimated scan wire of 2.6% of the signal wire.

Sign-off's layout and timing groups (``--only layout,timing``) then passed in full, 15 checks.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst mode and corner
     - 0.285 ns
   * - hold slack
     - 0.055 ns
   * - clock latency, skew
     - 1.450 ns, 0.255 ns
   * - port skew
     - 0.072 ns
   * - power in the workload's window
     - 43.0 mW
   * - static drop
     - 0.094% (1.13 mV) against 0.6%
   * - signal wire
     - 1,451 mm

DRC, LVS and the function, logic and project groups were not run here.
