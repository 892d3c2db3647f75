set scan_mode [expr {[info exists test_mode_value] && $test_mode_value}]

# instance paths: flat in the layout, hierarchical while synthesis reads the design
set separator .
if {![info exists test_mode_value] && [llength [get_cells -quiet u_apb_clock_mux]]} {
  set separator /
}

# core clock
create_clock -name clk -period $clk_period [get_ports clk]

# apb clock, which reaches the apb half of the bridge only outside scan
if {!$scan_mode} {
  create_clock -name apb_pclk -period 20.0 [get_ports apb_pclk]

  # The apb half's clock mux passes apb_pclk outside scan. A clock of its own at the mux
  # output keeps clk off that branch, where it would time the apb ports at 8.333 ns.
  create_generated_clock -name apb_branch -combinational -source [get_ports apb_pclk] \
    -master_clock apb_pclk [get_pins u_apb_clock_mux${separator}u_mux/X]
}

# tap clock
create_clock -name jtag_tck -period 50.0 [get_ports jtag_tck]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mode
if {[info exists test_mode_value]} {
  # test_mode is the tap's SCAN register, static in every mode
  set_case_analysis $test_mode_value [get_pins {u_tap.test_mode*/Q}]
}
if {[info exists scan_en_value]} {
  # scan_en is static within each mode: 1 in shift, 0 elsewhere
  set_case_analysis $scan_en_value [get_ports scan_en]
}

# drivers and loads
if {![info exists port_drivers] || $port_drivers} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set tap [at_mean_arrival jtag_tck]

proc budget {clock in_ports out_ports delay} {
  if {[llength $in_ports]} {
    set_input_delay {*}$clock -max $delay $in_ports
    set_input_delay {*}$clock -min 0.0 $in_ports
  }
  if {[llength $out_ports]} {
    set_output_delay {*}$clock -max $delay $out_ports
    set_output_delay {*}$clock -min 0.0 $out_ports
  }
}

set error_in [get_ports {err_valid* err_data*}]
set error_out [get_ports err_ready*]
set precoder_in [get_ports m_axis_tready]
set precoder_out [get_ports {m_axis_tvalid m_axis_tdata* m_axis_tlast m_axis_tuser*}]
set apb_in [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set port_percent [expr {0.4 * $clk_period}]

if {!$scan_mode} {
  # error streams from the distant dsp, 65% of the period
  budget $core $error_in $error_out 5.4

  # precoder stream
  budget $core $precoder_in $precoder_out 3.75

  # apb, 8 ns of its 20 ns
  budget [at_mean_arrival apb_branch] $apb_in $apb_out 8.0
} else {
  # in scan every functional port is timed on clk at 40% of its period; apb_pclk reaches nothing
  budget $core [concat $error_in $precoder_in $apb_in [get_ports apb_pclk]] [concat $error_out $precoder_out $apb_out] $port_percent
}

# scan ports at 40% of the core clock's period
budget $core [get_ports {scan_en scan_in*}] [get_ports scan_out*] $port_percent

# jtag at 40% of its period; jtag_trst_n is released on a tck edge with jtag_tms at 1
budget $tap [get_ports {jtag_tms jtag_tdi jtag_trst_n}] [get_ports jtag_tdo] 20.0

# core reset, timed as a port in scan, where it bypasses the synchronizers
budget $core [get_ports rst_n] {} $port_percent
if {!$scan_mode} {
  # asserted asynchronously and released through a synchronizer in each domain and slice
  set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
  set_false_path -hold -from [get_ports rst_n]
}

# apb reset, asserted asynchronously and released through synchronizers on apb_pclk and clk
set_max_delay -ignore_clock_latency -from [get_ports apb_presetn] 20.0
set_false_path -hold -from [get_ports apb_presetn]

# Clock domain crossings. Each passes a two-flop synchronizer or is held data read under a
# synchronized handshake, and one period of the receiving clock keeps held data settled before it is read.
if {!$scan_mode} {
  # bridge request with its held address and data
  set_max_delay -ignore_clock_latency -from [get_clocks apb_branch] -to [get_clocks clk] $clk_period
  set_false_path -hold -from [get_clocks apb_branch] -to [get_clocks clk]

  # bridge acknowledge with its held read data and error, which reach the apb ports
  set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_branch] 20.0
  set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_branch]
}

# the tap's bist start request
set_max_delay -ignore_clock_latency -from [get_clocks jtag_tck] -to [get_clocks clk] $clk_period
set_false_path -hold -from [get_clocks jtag_tck] -to [get_clocks clk]

# acknowledge of the bist start, bist done and busy, and the tap's copy of the fail bits, which changes only with done
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks jtag_tck] 50.0
set_false_path -hold -from [get_clocks clk] -to [get_clocks jtag_tck]
