set clk_period 8.333
set test_mode_value 0
set scan_en_value 0
set march_running 1

# scan_out feeds only scan inputs of the top, which scan_en deselects here, so its
# budget covers no more than the wire to them
set scan_in_budget 4.2
set scan_out_budget 1.0

source [file join [file dirname [info script]] common.sdc]
