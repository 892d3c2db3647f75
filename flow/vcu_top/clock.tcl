foreach file [glob $::env(FLOW_DIR)/lib/*.tcl] {
  source $file
}
source $::env(FLOW_DIR)/vcu_top/setup.tcl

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

# The two low address bits are read by nothing, since registers are words. Once the budgets
# count from a register's clock pin, the timer takes each such port for an endpoint of its own.
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints
set unconstrained [lmap line [split [utl::redirectStringEnd] "\n"] {
  expr {[regexp {^\s+(\S+)$} $line - name] && $name ni $unread_inputs ? $name : [continue]}
}]
if {[llength $unconstrained] > 0} {
  error "[llength $unconstrained] unconstrained endpoints: [lrange $unconstrained 0 20]"
}

report_stage 4_cts
report_clock_skew > $::env(BUILD)/reports/4_cts_skew.txt
write_stage 4_cts
