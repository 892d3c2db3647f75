foreach file [glob $::env(FLOW_DIR)/lib/*.tcl] {
  source $file
}
source $::env(FLOW_DIR)/vcu_slice/setup.tcl

load_stage $::env(BUILD)/2_floorplan.odb
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# synthesis buffers go, placement buffers anew
remove_buffers
global_placement -timing_driven {*}$place_options -density $place_density

# four chains by column, each down and up again to the north edge, each ending in a lockup latch
set groups [chains_by_column [scan_flops $scan_exclude] $scan_chain_count $scan_strip]
set chains {}
for {set k 0} {$k < $scan_chain_count} {incr k} {
  set flops [avoid_sync_end [lindex $groups $k] $sync_first_stages]
  set elements [lmap inst $flops {list flop $inst}]
  lappend elements [list lockup [clock_net_of [lindex $flops end]]]
  lappend chains [list "scan_in\[$k\]" "scan_out\[$k\]" $elements]
}
stitch_chains $chains $::env(BUILD)/reports/3_scan_chains.txt
global_connect

# a buffer at every port, the scan ports too
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup
detailed_placement
check_placement
require_constrained_endpoints
require_legal_macros
require_connected_supplies {VDD VSS}

report_stage 3_place
report_congestion_estimate 3_place
write_stage 3_place
