source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival clk] -max 4.2 [get_ports bist_start]
