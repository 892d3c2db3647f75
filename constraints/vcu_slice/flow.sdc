# test_mode and scan_en are left free, so that layout closes every mode at once
# and repairs hold on the shift paths
set clk_period 8.333

# scan_out feeds only scan inputs of the top, which carry data at 40 ns alone, so its
# budget covers no more than the wire to them
set scan_in_budget 4.2
set scan_out_budget 1.0

source [file join [file dirname [info script]] common.sdc]
