set clk_period 40.0
set test_mode_value 1
set scan_en_value 1

# scan_out gets 4 ns after the falling edge for the lockup latch, the top 4 ns
# to bring it back to the next chain's scan_in
set scan_in_budget 28.0
set scan_out_budget 16.0

source [file join [file dirname [info script]] common.sdc]
