# libraries of one corner
set corner $::env(CORNER)
set cell_corners [dict create slow slow_1p08V_125C fast fast_1p32V_m40C]
set sram_corners [dict create slow slow_1p08V_125C fast fast_1p32V_m55C]
read_liberty $::env(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
read_liberty $::env(KIT_REF)/sg13g2_sram/lib/$::env(SRAM)_[dict get $sram_corners $corner].lib

# the top and the slice netlist that its copies share, linked flat
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design vcu_top
set slices [get_cells -filter "ref_name == vcu_slice" *]
if {[llength $slices] != 4} {
  error "[llength $slices] slices in $::env(TOP_NETLIST), not 4"
}

# parasitics of the top, and of the slice at each copy
if {$::env(TOP_SPEF) ne ""} {
  read_spef $::env(TOP_SPEF)
}
if {$::env(SLICE_SPEF) ne ""} {
  foreach slice $slices {
    read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
  }
}
puts "parasitics top [expr {$::env(TOP_SPEF) eq "" ? "none" : $::env(TOP_SPEF)}]"
puts "parasitics slice [expr {$::env(SLICE_SPEF) eq "" ? "none" : $::env(SLICE_SPEF)}]"

# 5% on-chip variation wherever the constraints set none
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the mode's constraints on the built clock trees
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
