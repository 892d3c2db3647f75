foreach file [glob $::env(FLOW_DIR)/lib/*.tcl] {
  source $file
}
source $::env(FLOW_DIR)/vcu_top/setup.tcl

build_clock_tree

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

write_clock_stage
