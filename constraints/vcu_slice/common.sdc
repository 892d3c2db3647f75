# core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mode
if {[info exists test_mode_value]} {
  # test_mode comes from the top's TAP and is static in every mode
  set_case_analysis $test_mode_value [get_ports test_mode]
}
if {[info exists scan_en_value]} {
  # scan_en is static within each mode: 1 in shift, 0 elsewhere
  set_case_analysis $scan_en_value [get_ports scan_en]
}
if {[info exists march_running]} {
  # memory test: the march engine runs and holds the pipeline's own accesses off
  set_case_analysis 1 [get_pins {u_march.busy*/Q}]
}

# drivers and loads
if {![info exists port_drivers] || $port_drivers} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# port budgets: every port but scan is registered on both sides of the boundary
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set port_budget 4.2
set inputs [delete_from_list [all_inputs] [get_ports {clk scan_in*}]]
set outputs [delete_from_list [all_outputs] [get_ports scan_out*]]
set_input_delay {*}$outside -max $port_budget $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max $port_budget $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# scan chains: each ends in a lockup latch, which launches on the falling edge
set_input_delay {*}$outside -max $scan_in_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_out_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# core reset
if {![info exists test_mode_value] || !$test_mode_value} {
  # asserted asynchronously and released through the slice's own synchronizer; in scan
  # the reset bypasses the synchronizer and is timed as a port
  set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
  set_false_path -hold -from [get_ports rst_n]
}
