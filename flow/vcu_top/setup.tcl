set design vcu_top
set slice_master vcu_slice

# views of the hardened slice
set slice_views $::env(SLICE_VIEWS)
set block_views [dict create \
  lef [list $slice_views/$slice_master.lef] \
  slow [list $slice_views/${slice_master}_slow.lib] \
  fast [list $slice_views/${slice_master}_fast.lib] \
  typ [list $slice_views/${slice_master}_typ.lib]]

# outline: four slices in a row, plain channels, the logic band above them, about 2:1
set aspect 2.0
set edge_margin_x 20.16
set edge_margin_y 22.68
set slice_channel 29.76

# pins
set north_pins {clk rst_n}
set east_pins {m_axis_*}
set west_pins {apb_* jtag_* scan_*}
set stream_pins {err_valid err_ready err_data}
set unread_inputs {apb_paddr[0] apb_paddr[1]}
set vertical_pin_layer Metal4
set horizontal_pin_layer Metal3

# routing: TopMetal2 crosses the slices, whose views block every layer below it
set min_signal_layer Metal2
set max_signal_layer TopMetal2

# The kit recommends 5 um between TopMetal2 lines beside one wider than 5 um over a run of
# more than 50 um (TM2.bR): signals keep that distance from the 10 um supply straps.
set wide_strap_width 5.0
set wide_strap_space 5.0

# scan: the TAP and its registers stay off the chains
set scan_enable scan_en
set scan_chain_count 8
set slice_chains 4
set scan_exclude {u_tap.* {ir\[*} {dr\[*} test_mode* jtag_tdo*}
set sync_first_stages {*stage1*}
set scan_strip auto
set scan_window 400
set scan_gate_master sg13g2_and2_1

# placement
set place_density 0.7

# power grid
set rail_width 0.44
set band_strap_width 2.2
set band_strap_pitch 75.6
set band_strap_offset 13.6
set top_strap_width 10.0
set top_strap_pitch 100.0
set top_strap_offset 20.0
set tap_length 10.0
set channel_strap_width 8.0
set channel_strap_spacing 4.0

# clock tree: the kit's fanout limit of 8 binds the leaves too; the slices' clock pins are
# balanced against the top's flops by the insertion delay of their timing views
set clock_cluster_size 8
set clock_max_skew 0.15
set hold_margin 0.05

# routing and repair on extracted wires, with the slices' margin for sign-off's heavier slow-corner wires
set layer_adjustments {}
set routed_setup_margin 0.65
# flat timing reads the top's own hold paths up to 0.08 ns worse than the top alone; more
# margin buffers the short scan connections, and their wire outgrows the scan limit
set routed_hold_margin 0.1
set eco_setup_margin 0.05
set flat_hold_allowance 0.25
set antenna_master sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
