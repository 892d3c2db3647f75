foreach file [glob $::env(FLOW_DIR)/lib/*.tcl] {
  source $file
}
source $::env(FLOW_DIR)/vcu_slice/setup.tcl

load_stage $::env(BUILD)/3_place.odb {slow fast}
set_routing_layers -signal $min_signal_layer-$max_signal_layer

clock_tree_synthesis -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew

# port budgets count from the tree's mean arrival once it stands
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
require_constrained_endpoints

report_stage 4_cts
report_clock_skew > $::env(BUILD)/reports/4_cts_skew.txt
write_stage 4_cts
