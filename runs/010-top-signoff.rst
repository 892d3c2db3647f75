Top: first sign-off runs and flat timing
=========================================

The routed top of run 008 went to sign-off in parts, since a whole run of the top takes over an hour, most of it in the bench, the gate-level runs and the decks.

Equivalence
-----------

The first whole run stopped at ``rtl`` and ``equiv``, because the list of inserted ports takes ports of the top only:

.. code-block:: text

   ERROR rtl     error run: [[inserted]] ports: u_slice*/scan_in* matches no port of the final netlist
   ERROR equiv   error run: [[inserted]] ports: u_slice*/scan_in* matches no port of the final netlist

With the entry removed, 16 of 480 slice inputs differed from the synthesized netlist, the slices' scan inputs, which the RTL ties to 0.
Each of them is now gated with ``scan_en`` (run 008), and both checks pass, 6 of 6 items each, compared with ``scan_en`` at 0.
The bench passed in the first whole run, 16 of 16 runs, before that run was stopped for the new layout.

Layout and timing
-----------------

Sign-off's layout and timing checks (placement, macros, grid, routing, antenna, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, levels, equiv and rtl) passed on each layout of run 008, in all four modes and three corners.

.. list-table::
   :header-rows: 1

   * - layout
     - setup (ns)
     - hold (ns)
     - clock skew (ns)
     - port skew (ns)
     - clock slew (ps)
   * - chains in stripes
     - 0.967
     - 0.074
     - 0.158
     - 0.082
     - 58
   * - incremental placement after stitching
     - 0.826
     - 0.074
     - 0.133
     - 0.087
     - 59
   * - outputs on clk with 0.25 ns more hold
     - 0.859
     - 0.074
     - 0.135
     - 0.086
     - 59

The worst setup path is ``apb_presetn`` into its synchronizer in shift mode, and the worst functional one starts at ``err_valid[0]`` (1.201 ns).
The worst hold path is ``u_tap.u_bist_sync.stage1[1]`` to ``stage2[1]`` at the fast corner.
The router's checker found no violation, and no net is open or above TopMetal2.
The last layout has 427,286 um2 of cells in the top and 2.19 m of signal wire.

Flat timing
-----------

Timed flat with the four routed slices and sign-off's parasitics of both levels, the top missed hold at the fast corner:

.. code-block:: text

   FAIL func fast hold: -0.071 ns from g_stream[2].u_input_stage.ready_pin_q$_DFF_PP0_ to err_ready[2]
   ...
   clock arrival   0.726  g_stream[2].u_input_stage.ready_pin_q$_DFF_PP0_/CLK
   reference       0.991  u_slice2/g_sram[0].u_sram.u_macro/A_CLK

Flat, the port budgets count from the mean clock arrival of all registers, the slices' flops and SRAMs included, and at the fast corner that lies about 0.25 ns later than the top's own.
The outputs on ``clk`` (``err_ready``, ``m_axis_*``, ``scan_out``) now keep 0.25 ns more hold slack in routing, set by ``set_output_delay -min`` in the routing session only.
An ECO on the routed database with the same allowance and sign-off's parasitics then left one path 2 ps short:

.. code-block:: text

   FAIL func fast hold: -0.002 ns from g_stream[1].u_input_stage.smp_data[16]$_DFF_PP0_ to u_slice1/op_data[16]$_DFF_P_

A hold margin of 0.1 ns in the repair on extracted wires, against 0.05 ns, added 761 hold buffers and still left such a path 3 ps short (``g_stream[2].u_input_stage.smp_data[16]`` to ``u_slice2/op_data[16]``), so it was taken back.
The top's own timing of these paths, through the slice's view, has the margin, so the view reads hold at the slice's inputs more optimistically than flat timing does.
This miss of 2 to 3 ps stays open.
Setup held in flat timing at every corner, 0.163 ns at the slow corner in the functional mode.

The tree leaves the slices' registers later than the top's: their mean insertion is 2.25 to 2.29 ns against 1.83 to 1.85 ns at the slow corner, and 0.98 to 1.01 ns against 0.77 ns at the fast one.
Clock arrival on both sides of each slice's ports stays within the 300 ps limit, but with little to spare (0.285 ns at most, slow corner).

Not yet run on the last layout, when this was written: coverage, mutants, the gate-level runs, crossings, power, IR drop, DRC and LVS.
A whole run on it had started; the bench (16 of 16), structure, equivalence and placement checks had passed.
The stricter antenna deck was not run on the top's GDS.
