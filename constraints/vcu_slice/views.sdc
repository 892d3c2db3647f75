# The slice's timing views are written from this file. It leaves out the ports' driving
# cells, which the views would otherwise count into every arc from a port.
set clk_period 8.333
set port_drivers 0

set scan_in_budget 4.2
set scan_out_budget 1.0

source [file join [file dirname [info script]] common.sdc]
