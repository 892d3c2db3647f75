Slice views with their wires, the top rebuilt, flat timing met
==============================================================

Cause of the flat hold miss
---------------------------

Run 010 left a flat hold miss of 3 ps into ``u_slice2/op_data[16]`` that the top's own timing passed by 0.26 ns.
Timing the routed top with the slice's fast view showed the view's hold requirement at ``smp_data[16]`` as 0.21 ns after the slice's clock pin, where flat timing needs about 0.65 ns.
The slice's views were written after ``extract_parasitics`` without ``-for_timing``, which leaves the extraction out of timing, so the views saw pin loads alone:

.. list-table::
   :header-rows: 1

   * - slice view, fast corner
     - without wires
     - with wires
   * - clock insertion to the registers, ``max_clock_tree_path``
     - 0.43 ns
     - 0.66 ns
   * - same, slow corner
     - 0.97 ns
     - 1.39 ns
   * - hold at ``smp_data[16]``, smallest slews
     - 0.227 ns
     - 0.370 ns

The top's tree had balanced the slices' clock pins against that short insertion, so the slices' registers were clocked 0.4 ns after the top's own at the slow corner (run 010), and every hold arc at a slice's input was optimistic.
Commit 2e5f832 writes the views with ``-for_timing``; each corner is still written in a session of its own, from the constraints without driving cells.

The top rebuilt on the new views
--------------------------------

The top's flow reran from the floorplan on the new views (commit 62cc907, 8 threads, about 30 seconds).
The tree now clocks the slices' registers with the top's own: the clock reaches both sides of each slice's ports within 2.11 to 2.19 ns at the slow corner and 0.91 to 1.01 ns at the fast one (port skew check, 0.174 ns at most against 0.300 ns).

Flat timing then moved the other way.
The port budgets count from the mean clock arrival of the registers, which the top's own timing takes over its registers alone (0.916 ns at the fast corner) and flat timing over the slices' registers too (its reference pin, ``u_slice0/u_coef_pipe.slot_value[19]``, at 0.840 ns).
Flat, inputs are therefore launched about 0.08 ns earlier, and one input path missed hold:

.. code-block:: text

   FAIL func fast hold: -0.006 ns from err_data[98] (input port clocked by clk) to g_stream[3].u_input_stage.pin_q[2]$_DFFE_PP0P_

The inputs on ``clk`` (``err_valid``, ``err_data``, ``m_axis_tready``, ``scan_en``, ``scan_in``) now keep the same 0.25 ns hold allowance as the outputs, in routing and in the ECO script.
Routing added 158 hold buffers for it.

.. list-table::
   :header-rows: 1

   * - layout
     - flow setup (ns)
     - flow hold (ns)
     - sign-off setup (ns)
     - sign-off hold (ns)
     - flat hold, fast (ns)
   * - run 010, views without wires
     - 1.073
     - 0.074
     - 0.859
     - 0.074
     - -0.003
   * - views with wires
     - 0.777
     - 0.062
     - 0.873
     - 0.058
     - -0.006
   * - and inputs with the hold allowance
     - 0.734
     - 0.076
     - 0.683
     - 0.075
     - 0.020

Sign-off's figures are from ``--only slack,electrical`` on snapshots of each layout (build/signoff/top_s2 and top_s3); both passed.
The last layout has 431,918 um2 of cells in the top, 17.3% of its core.

Flat timing of the last layout, with sign-off's parasitics of both levels:

.. code-block:: text

   mode     corner      setup   setup TNS       hold    hold TNS
   func     slow     0.163 ns    0.000 ns   0.164 ns    0.000 ns
   func     fast     1.763 ns    0.000 ns   0.020 ns    0.000 ns
   shift    slow     0.682 ns    0.000 ns   0.164 ns    0.000 ns
   shift    fast     2.575 ns    0.000 ns   0.020 ns    0.000 ns
   capture  slow     0.682 ns    0.000 ns   0.164 ns    0.000 ns
   capture  fast     2.575 ns    0.000 ns   0.020 ns    0.000 ns
   bist     slow     0.163 ns    0.000 ns   0.164 ns    0.000 ns
   bist     fast     1.763 ns    0.000 ns   0.020 ns    0.000 ns
   flat timing: PASS

The worst hold path lies inside slice 3 (``u_coef_pipe.g_sram[2].write_data[13]`` to ``u_step.product_im[80]``, 0.020 ns), whose own sign-off reads 0.055 ns at worst; the worst top-level one is the TAP's BIST synchronizer (0.063 ns).
The worst setup path, 0.163 ns at the slow corner, is the same as in run 010.

The project's other checks on the last layout (``make checks`` targets, build/checks/final) all passed: scan shift through the slice's four chains (503 and 504 flops) and the top's eight (1,594 to 1,596 flops), also after a capture cycle with an ``rst_n`` pulse; the four-state reset run, every control output known; port skew; channels of 29.76 um with no cells; scan wire 3.67% of signal wire at the top.

Stricter antenna deck
---------------------

``scripts/strict_antenna.py`` derives from the kit's antenna deck, at run time, a deck that counts a diode only from the layer where it joins the net and never applies the relaxed limit of a protected net.
On the slice's GDS it ran for 2 minutes and on the top's merged GDS (the last layout) for 12, and neither had a marker.
Its test (``make test-check-antenna-strict``) fails an inverter whose input carries a 30 by 30 um Metal1 plate, with markers on every layer, and passes the inverter alone.

SRAM wrapper's assertion
------------------------

Commit 58b9822 disables the wrapper's assertion of the macro's rule around ``A_BIST_EN`` while the slice's synchronized reset is asserted, the cause of run 011's gate-level failures from a random start.
The slice's synthesized netlist is unchanged by it, so its layout stands; its whole sign-off ran again with ``--record`` (28 checks, SIGNOFF PASS, figures as in run 009).

Flow scripts
------------

The clock-tree and routing steps that both levels repeated moved into ``flow/lib/stages.tcl`` (commit 2f3d16a).
A clean clone rebuilt both levels with it (1 minute 19 seconds from synthesis to the top's GDS at 8 threads), and every DEF, GDS, netlist and view was byte-identical to the layout above.
