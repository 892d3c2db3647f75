foreach file [glob $::env(FLOW_DIR)/lib/*.tcl] {
  source $file
}
source $::env(FLOW_DIR)/vcu_top/setup.tcl

# the routed top with sign-off's own parasitics at both corners
load_stage $::env(BUILD)/6_final.odb {slow fast}
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_signal_layer-$max_signal_layer
dict for {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
  read_spef -corner $corner $::env(ECO_SPEF)/$name.spef
}
report_stage_routed 6_eco_before

# ports on clk keep the hold slack that flat timing needs, as in routing
set_output_delay {*}[at_mean_arrival clk] -min -$flat_hold_allowance [get_ports {err_ready* m_axis_* scan_out*}]
set_input_delay {*}[at_mean_arrival clk] -min -$flat_hold_allowance [get_ports {err_valid* err_data* m_axis_tready scan_en scan_in*}]

# Repairs move only new and resized cells: the others are locked around legalization.
set block [ord::get_db_block]
set placed [lmap inst [$block getInsts] {
  expr {[$inst getPlacementStatus] eq "PLACED" ? [$inst getName] : [continue]}
}]
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $routed_hold_margin
set locked {}
foreach name $placed {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_route -end_incremental
detailed_route -output_drc $::env(BUILD)/reports/6_eco_drc.rpt
repair_antennas -ratio_margin 30
detailed_route -output_drc $::env(BUILD)/reports/6_eco_drc.rpt

filler_placement $fill_cells
global_connect
check_placement
require_connected_supplies {VDD VSS}
detailed_route -check_only -output_drc $::env(BUILD)/reports/6_eco_final_drc.rpt

write_stage 6_eco
write_verilog $::env(BUILD)/6_eco.v
set_extraction_rules_file $::rcx_rules
extract_parasitics -for_timing -ext_model_file $::rcx_rules
report_stage_routed 6_eco
