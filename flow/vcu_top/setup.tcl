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
set vertical_pin_layer Metal4
set horizontal_pin_layer Metal3

# routing
set min_signal_layer Metal2
set max_signal_layer Metal5

# scan: the TAP and its registers stay off the chains
set scan_enable scan_en
set scan_chain_count 8
set slice_chains 4
set scan_exclude {u_tap.* {ir\[*} {dr\[*} test_mode* jtag_tdo*}
set sync_first_stages {*stage1*}
set scan_strip auto

# placement
set place_density 0.5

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
