foreach file [glob $::env(FLOW_DIR)/lib/*.tcl] {
  source $file
}
source $::env(FLOW_DIR)/vcu_top/setup.tcl
source $::env(FLOW_DIR)/vcu_top/antenna.tcl

load_stage $::env(BUILD)/4_cts.odb {slow fast}
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
set_propagated_clock [all_clocks]

# Timed flat, the slices' own registers join the mean clock arrival that the port budgets
# count from, and move it away from the top's own: 0.25 ns later at the fast corner with views
# that had no wires, 0.16 ns earlier with views that have them. Ports on clk therefore keep
# that much more hold slack here, inputs and outputs alike.
set_output_delay {*}[at_mean_arrival clk] -min -$flat_hold_allowance [get_ports {err_ready* m_axis_* scan_out*}]
set_input_delay {*}[at_mean_arrival clk] -min -$flat_hold_allowance [get_ports {err_valid* err_data* m_axis_tready scan_en scan_in*}]
set_routing_layers -signal $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The slices' views carry no antenna figures, so the router cannot see how much gate a
# slice's pin drives or how much metal a slice's output already has: a diode guards each.
protect_block_pins [instances_of $slice_master] $antenna_master
global_connect
detailed_placement
check_placement

global_route -allow_congestion -congestion_report_file $::env(BUILD)/reports/5_global_route_congestion.rpt
estimate_parasitics -global_routing
report_stage_routed 5_1_global_route
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
repair_antennas -iterations 5 -ratio_margin 30
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental

detailed_route -output_drc $::env(BUILD)/reports/5_route_drc.rpt
check_placement
write_stage 5_route

# extracted timing, repaired where it misses, then the fillers
set_extraction_rules_file $::rcx_rules
# the extraction rules are nominal, and sign-off reads the slow corner's wires 12% heavier
repair_routed_timing -extract_args [list -ext_model_file $::rcx_rules] -setup_margin $routed_setup_margin \
  -hold_margin $routed_hold_margin
filler_placement $fill_cells
global_connect
check_placement
require_connected_supplies {VDD VSS}
detailed_route -check_only -output_drc $::env(BUILD)/reports/6_final_drc.rpt

write_stage 6_final
write_verilog $::env(BUILD)/6_final.v
write_platform_gds $::env(BUILD)/6_final.gds
extract_parasitics -for_timing -ext_model_file $::rcx_rules
report_stage_routed 6_final
