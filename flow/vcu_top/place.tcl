foreach file [glob $::env(FLOW_DIR)/lib/*.tcl] {
  source $file
}
source $::env(FLOW_DIR)/vcu_top/setup.tcl
source $::env(FLOW_DIR)/vcu_top/scan.tcl

load_stage $::env(BUILD)/2_floorplan.odb
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# synthesis buffers go, placement buffers anew
remove_buffers
global_placement -timing_driven -density $place_density

# chain j: a loop through the j-th stripe of the top's flops by height, with chains 2(j mod 2)
# and 2(j mod 2)+1 of slice j div 2 on its way back
read_block_chains $slice_master $::env(SLICE_CHAINS) $slice_chains
set slices [instances_of $slice_master]
set stripes [stripes_by_height [scan_flops $scan_exclude] $scan_chain_count]
set chains {}
for {set j 0} {$j < $scan_chain_count} {incr j} {
  set elements [top_chain [lindex $stripes $j] $scan_strip $scan_window clk [lindex $slices [expr {$j / 2}]] [expr {2 * ($j % 2)}] $sync_first_stages]
  lappend chains [list "scan_in\[$j\]" "scan_out\[$j\]" $elements]
}
stitch_chains $chains $::env(BUILD)/reports/3_scan_chains.txt
gate_block_scan_inputs $slices $slice_chains $scan_enable $scan_gate_master

# A second, incremental placement sees the chains and draws each flop towards its neighbours
# in them, so that the scan connection mostly follows the functional wiring of the flop before.
global_placement -incremental -timing_driven -density $place_density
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
