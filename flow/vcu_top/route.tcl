foreach file [glob $::env(FLOW_DIR)/lib/*.tcl] {
  source $file
}
source $::env(FLOW_DIR)/vcu_top/setup.tcl
source $::env(FLOW_DIR)/vcu_top/antenna.tcl

open_routing_stage

# Timed flat, the slices' own registers join the mean clock arrival that the port budgets
# count from, and move it away from the top's own: 0.25 ns later at the fast corner with views
# that had no wires, 0.08 ns earlier with views that have them. Ports on clk therefore keep
# that much more hold slack here, inputs and outputs alike.
set_output_delay {*}[at_mean_arrival clk] -min -$flat_hold_allowance [get_ports {err_ready* m_axis_* scan_out*}]
set_input_delay {*}[at_mean_arrival clk] -min -$flat_hold_allowance [get_ports {err_valid* err_data* m_axis_tready scan_en scan_in*}]
set_routing_options

# The slices' views carry no antenna figures, so the router cannot see how much gate a
# slice's pin drives or how much metal a slice's output already has: a diode guards each.
protect_block_pins [instances_of $slice_master] $antenna_master
global_connect
detailed_placement
check_placement

route_and_repair
finish_routed
