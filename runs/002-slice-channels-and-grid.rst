Slice: side channel width and the power grid's via stacks
=========================================================

The global route of the first placement (run 001) left 163 gcell edges over capacity, 143 of them on Metal4.
The overflow lay in both side channels beside SRAM1 and SRAM2 and at the band ends where the channels turn into the bands.
A count of the nets with pins both in band B and north of SRAM1 gave 588 nets from 568 logical signals, against the specification's estimate of about 290 wires beside SRAM1 and SRAM2.

The channel width and the grid were varied, each judged at global route after placement.

.. list-table::
   :header-rows: 1

   * - channels
     - TopMetal1 straps
     - rows in channels
     - edges over capacity
     - die over 100%
   * - 60 um
     - 4.0 um every 20 um
     - none
     - 163
     - 16%
   * - 60 um, routability-driven placement
     - 4.0 um every 20 um
     - none
     - 1,136
     - 16%
   * - 70 um
     - 4.0 um every 20 um
     - none
     - 38
     - 13%
   * - 80 um
     - 4.0 um every 20 um
     - none
     - 7
     - 14%
   * - 60 um
     - 4.0 um every 20 um
     - 50% density
     - 4,512
     - 27%
   * - 80 um
     - 4.0 um every 20 um
     - 50% density
     - 667
     - 16%
   * - 60 um
     - 2.2 um every 37.8 um
     - none
     - 0
     - 16%

The 80 um channels with the dense grid were routed in full and failed: detailed routing left 10,593 violations, 8,013 of them Metal5 shorts in band A, with the rows 85.5% full.
Wider channels take row area from the bands at a fixed utilization, so they moved the congestion rather than removing it.

The cause lay in the grid.
Every TopMetal1 strap drops a via stack onto every Metal1 rail it crosses, and each stack's 4 um arrays block about nine tracks of Metal2 and of Metal4 along the strap.
With a strap every 20 um this took about a fifth of the vertical tracks in the bands.
The straps were narrowed to 2.2 um at a pitch of 75.6 um for each net, and the channels went back to the planned 60 um.
The global route then had no edge over capacity, and run 003 routed the slice.
