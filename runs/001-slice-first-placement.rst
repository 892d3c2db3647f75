Slice: first placement of the synthesized netlist
==================================================

The first synthesized slice (10,650 cells, 1,867 registers, 174,658 um2 of standard cells) was taken through the floorplan, the power grid, scan insertion and global placement.
The floorplan sizes the core from the netlist: the scan flops add 27,100 um2, the clock tree and repair another 15%, and the result at 52% utilization asks for 446,195 um2 beside the SRAMs.
With the two 60 um side channels this gives a core of 904.80 by 1,160.46 um, shorter than the plan's 1,540 um because the netlist is smaller than the planned 15,000 cells.

Placement was first run with timing-driven global placement, scan stitching, ``repair_design`` and legalization only.
The slow corner with 5% OCV read a worst slack of -4.25 ns.

.. code-block:: text

   u_coef_pipe.take_pending -> u_step.shift[4]
     _3717_/Y (sg13g2_a22oi_1)   0.15 pF   slew 2.01 ns   1.57 ns
     _3718_/Y (sg13g2_nand4_1)   0.12 pF   slew 2.23 ns   2.52 ns
   slack -4.25 ns

The failing paths run between the control strip and the bands through the side channels, driven by small gates that nothing had sized for the wire.
Setup repair was added after legalization at placement, and the slack came to -0.069 ns against the plan's bound of about -0.42 ns.

.. list-table::
   :header-rows: 1

   * - placement
     - WNS (ns)
     - TNS (ns)
     - cell area (um2)
   * - without setup repair
     - -4.248
     - -308.6
     - 226,470
   * - with setup repair
     - -0.069
     - -0.069
     - 221,914

The four chains came out at 466, 467, 467 and 467 flops (0.2% apart), with an estimated scan wire of 2.4% of the signal wire.
The congestion estimate after this placement was not clean, which led to the channel and grid study of run 002.
