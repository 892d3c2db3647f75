# The top's timing views are written from this file: the functional mode, without the
# ports' driving cells, which the views would otherwise count into every arc from a port.
set clk_period 8.333
set test_mode_value 0
set scan_en_value 0
set port_drivers 0

source [file join [file dirname [info script]] common.sdc]
