# test_mode and scan_en are left free, so that layout closes every mode at once
# and repairs hold on the shift paths
set clk_period 8.333

source [file join [file dirname [info script]] common.sdc]
