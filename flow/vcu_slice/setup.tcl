set design vcu_slice

# outline
set utilization_target 0.52
set growth_after_scan 0.17
set channel_width 60.0
set die_margin_x 3.84
set die_margin_y 3.78
set sram_gap 7.56
set control_share 0.30
set band_a_share 0.35

# keep-outs: one site column and one row around each SRAM, more on the pin edge
set keepout_x 1.92
set keepout_y 3.78
set keepout_pins 7.56

# read registers, by SRAM
set read_registers {u_coef_pipe.g_sram\[%d\].read_data*}

# pins, west to east along the north edge
set pin_layer Metal4
set pin_groups {
  {smp_* cfg_*}
  {clk rst_n test_mode scan_en scan_in* scan_out* bist_*}
  {fl_*}
}

# routing
set min_signal_layer Metal2
set max_signal_layer Metal5

# scan
set scan_enable scan_en
set scan_chain_count 4
set scan_exclude {}
set sync_first_stages {*stage1*}
set scan_strip auto

# placement
set place_density 0.62
set place_options {}

# power grid
set rail_width 0.44
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6
set sram_strap_width 2.0
set sram_strap_pitch 20.0
set sram_strap_offset 4.0

# clock tree: the kit's fanout limit of 8 binds the leaves too
set clock_cluster_size 8
set clock_max_skew 0.15

# repair: hold into the SRAMs needs a margin
set hold_margin 0.1
set routed_hold_margin 0.05
set routed_setup_margin 0.65

# routing
set layer_adjustments {}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
