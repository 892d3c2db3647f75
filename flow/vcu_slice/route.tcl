foreach file [glob $::env(FLOW_DIR)/lib/*.tcl] {
  source $file
}
source $::env(FLOW_DIR)/vcu_slice/setup.tcl

open_routing_stage
set_routing_options
route_and_repair
finish_routed 5_3_routed
