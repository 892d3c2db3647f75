foreach file [glob $::env(FLOW_DIR)/lib/*.tcl] {
  source $file
}
source $::env(FLOW_DIR)/vcu_slice/setup.tcl

build_clock_tree
require_constrained_endpoints
write_clock_stage
