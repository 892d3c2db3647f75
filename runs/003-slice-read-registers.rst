Slice: read registers at the SRAM pins
======================================

With the 60 um channels and the sparser grid of run 002, the slice routed without a violation, but the extracted slack after routing was -0.685 ns (TNS -11.1 ns).
The worst paths ran from SRAM0's outputs to their read registers.

.. code-block:: text

   g_sram[0].u_sram.u_macro/A_DOUT[42]          6.79 ns   clock-to-output
   rebuffer675/X (sg13g2_buf_1)   0.25 pF       1.20 ns
   remap8436/X (sg13g2_and2_1)                  0.53 ns
   u_coef_pipe.g_sram[0].read_data[42]/D        slack -0.69 ns

Placement had pulled the register, and the gate that forces the read data to zero in test mode, into the control strip north of SRAM0, towards the ``test_mode`` port and the BIST comparators.
The output wire then ran round the SRAM through a side channel.

Three ways of holding the registers were tried, each judged by the number of logical signals whose nets pass SRAM0 (both channels together, about 500 tracks) and, where it got there, by the route.

.. list-table::
   :header-rows: 1

   * - read registers
     - signals beside SRAM0
     - WNS after placement (ns)
     - route
   * - free
     - 404
     - -0.030
     - clean, WNS -0.685 ns after repair
   * - regions 22.68 um deep under the pins, with their gates
     - 483
     - 0.209
     - 10,230 to 12,274 violations left (three runs)
   * - regions for the registers alone
     - 452
     - 0.563
     - not routed
   * - regions for SRAM0 alone
     - 474
     - 0.145
     - not routed
   * - fixed at their pins, gates in the row next to the keep-out
     - 391
     - 0.774
     - see below

The placer counts a region's whole area as taken, whatever its members use, so the four regions removed about 71,000 um2 from the other cells and pushed logic into the control strip, which added crossings.
A lower utilization (47%) with the regions did not help: the global route still left about 2,000 gcell edges over capacity.

The flow now places each read register under its own DOUT pin before the power grid, in two rows beyond a row of the test-mode gates, and locks them.
This takes no extra area and keeps every register within a few micrometres of its pin.

.. list-table:: Slice with the read registers fixed at their pins
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - cell area (um2)
   * - placement
     - 0.774
     - 0
     - -0.642 (before repair)
     - 226,339
   * - clock tree
     - 0.669
     - 0
     - 0.100
     - 243,977
   * - global route, before repair
     - -1.000
     - -24.1
     - -0.109
     - 243,977
   * - routed, extracted
     - 0.071
     - 0
     - 0.079
     - 250,915

Detailed routing ended with no violation, and the check after the fillers found none.
The worst paths now run from the normalization shift in the step unit to the lane results in both bands (0.07 ns).
The utilization after routing is 55.0%, three points over the target, since repair added about 7,000 um2 more than the floorplan's allowance of 15%.
Setup and hold were read with the slow and fast corners loaded in one session; sign-off times each corner alone, which the closing notes say can read hold differently, and it was not run.
