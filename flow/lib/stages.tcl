# Steps that both levels' stage scripts share, in the order that the scripts run them.
# Each level's setup sets the variables read here.

# the clock tree on the placed stage, then setup and hold repair on the placement's estimate
proc build_clock_tree {} {
  load_stage $::env(BUILD)/3_place.odb {slow fast}
  set_routing_layers -signal $::min_signal_layer-$::max_signal_layer

  clock_tree_synthesis -sink_clustering_size $::clock_cluster_size -max_skew $::clock_max_skew

  # port budgets count from the tree's mean arrival once it stands
  set ::clock_tree_built 1
  read_sdc_strict $::env(SDC)
  set_propagated_clock [all_clocks]

  estimate_parasitics -placement
  repair_timing -setup
  repair_timing -hold -hold_margin $::hold_margin
  detailed_placement
  check_placement
}

proc write_clock_stage {} {
  report_stage 4_cts
  report_clock_skew > $::env(BUILD)/reports/4_cts_skew.txt
  write_stage 4_cts
}

# the clock tree's stage, timed with the tree propagated
proc open_routing_stage {} {
  load_stage $::env(BUILD)/4_cts.odb {slow fast}
  set ::clock_tree_built 1
  read_sdc_strict $::env(SDC)
  set_propagated_clock [all_clocks]
}

proc set_routing_options {} {
  set_routing_layers -signal $::min_signal_layer-$::max_signal_layer
  foreach {layer adjustment} $::layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# global route, repair on its estimate, antenna repair and detailed route
proc route_and_repair {} {
  global_route -allow_congestion -congestion_report_file $::env(BUILD)/reports/5_global_route_congestion.rpt
  estimate_parasitics -global_routing
  report_stage_routed 5_1_global_route
  repair_timing -setup
  repair_timing -hold -hold_margin $::hold_margin
  repair_antennas -iterations 5 -ratio_margin 30
  detailed_placement
  check_placement
  global_route -start_incremental
  global_route -end_incremental

  detailed_route -output_drc $::env(BUILD)/reports/5_route_drc.rpt
  check_placement
  write_stage 5_route
}

# extracted timing, repaired where it misses, then the fillers, the checks and the final files
proc finish_routed {stage} {
  set_extraction_rules_file $::rcx_rules
  # The extraction rules are nominal, and sign-off reads the slow corner's wires 12% heavier,
  # which cost the slice up to 0.63 ns on long nets with small drivers: hence a setup margin.
  repair_routed_timing -extract_args [list -ext_model_file $::rcx_rules] -setup_margin $::routed_setup_margin \
    -hold_margin $::routed_hold_margin
  filler_placement $::fill_cells
  global_connect
  check_placement
  require_connected_supplies {VDD VSS}
  detailed_route -check_only -output_drc $::env(BUILD)/reports/${stage}_drc.rpt

  write_stage $stage
  write_verilog $::env(BUILD)/$stage.v
  extract_parasitics -for_timing -ext_model_file $::rcx_rules
  report_stage_routed $stage
}
