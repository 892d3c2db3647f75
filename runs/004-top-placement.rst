Top: floorplan, grid and placement
==================================

The top (12,399 cells, 306,884 um2 of its own standard cells) was placed around the views of the routed slice of run 007.
Each slice is 912.48 by 1,205.82 um.
Four slices with 29.76 um channels and 20.16 um edge margins give a die 3,779.52 um wide, and the 2:1 outline makes it 1,890.00 um high, so the north band is 638.82 um high, taller than the plan's 270 um because the slices came out shorter.
The top's cells fill 13% of the band at the netlist and 16% after scan and placement.

The first grid failed its connectivity check: the band's TopMetal2 straps were cut off from those over the slices, since the band's TopMetal1 straps stop at the slices and none happened to fall in a channel.

.. code-block:: text

   [WARNING PSM-9098] Cut off from the main part of net VDD: 1 part(s) with 0 cell and 0 block pins.
   The largest: (0.000, 1182.510) - (3858.240, 1909.530) um, 0 cell and 0 block pins, with a port.

The band's straps are now laid above each slice's column, and a TopMetal1 pair 8 um wide stands in each channel and joins the TopMetal2 straps of the band to those over the slices.
Both supplies then passed the check.

The ten supply taps lie on the outermost TopMetal2 straps.

.. list-table::
   :header-rows: 1

   * - net
     - edge
     - x (um)
     - y (um)
   * - VDD
     - north
     - 629.92, 1,889.76, 3,149.60
     - 1,842.68
   * - VSS
     - north
     - 1,259.84, 2,519.68
     - 1,792.68
   * - VDD
     - south
     - 1,259.84, 2,519.68
     - 42.68
   * - VSS
     - south
     - 629.92, 1,889.76, 3,149.60
     - 92.68

Placement at the slow corner with 5% OCV gave a worst slack of -1.803 ns and TNS of -9.00 ns, all of it on the eight ``scan_out`` ports.
Each of these is driven by a slice's lockup latch, which launches on the falling edge, and runs across the die to the west edge against the output budget of 40% of the 8.333 ns period.
The ports carry data only in shift mode at 40 ns, so the miss is one of the flow's constraint and not of the design; the worst other path (into ``u_report_ctrl.active_q``) meets by 0.54 ns.

The eight chains hold 1,594 to 1,596 flops each (0.13% apart), through two slice chains each, with lockup latches where chain 0 passes to and from the APB branch.
The scan wire is estimated at 3.6% of the signal wire, under the 4% limit but close to it, because every chain runs from the west edge to its slice's column and back.
The global-route estimate found no congestion.
