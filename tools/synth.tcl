# gatesyn tools/synth.tcl LEVEL FILE_LIST SDC OUT_DIR
lassign $argv level file_list sdc out_dir

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_1P_512x64_c2_bm_bist

# libraries at the slow corner, the macro last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef $kit/sg13g2_sram/lef/$sram.lef

# cells left to layout: clock gates and lockup latches are placed by hand, scan flops come with stitching
set_dont_use {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl*
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
set_thread_count 4

# buffer trees are left to placement, which builds them from the real wires
set_layout_estimate -figures {pin_trees 0}

# registers as written, for the rtl check of sign-off
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# modules are optimized across their borders, and their cells keep the module's path for the counts
set_keep_hierarchy -all -across

# sources
set in [open $file_list]
set files [split [string trim [read $in]]]
close $in
if {$level eq "vcu_top"} {
  read_rtl -top $level -blackbox vcu_slice {*}$files
} else {
  read_rtl -top $level {*}$files
}
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages
report_results > $out_dir/results.rpt
report_estimate > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist -flat -paths $out_dir/$level.v

# cell counts by unit (instance of the level, copies of a generate loop together), the level's own cells under "top"
proc value {table key {default 0}} {
  if {[dict exists $table $key]} { return [dict get $table $key] }
  return $default
}

set units {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set unit top
  if {[regexp {^([^./]+)[./]} $name -> first]} { regsub -all {\[[0-9]+\]} $first {} unit }
  set kind logic
  if {[get_property $cell is_macro]} {
    set kind macro
  } elseif {[get_property $cell is_buffer]} {
    set kind buffer
  } elseif {[string match sg13g2_tie* [get_property $cell ref_name]]} {
    set kind tie
  }
  dict incr units $unit,$kind
  dict incr units total,$kind
  if {$kind ne "macro"} {
    dict set units $unit,area [expr {[value $units $unit,area 0.0] + [get_property $cell area]}]
    dict set units total,area [expr {[value $units total,area 0.0] + [get_property $cell area]}]
  }
}
set unit_names [lsort -unique [lmap key [dict keys $units] { lindex [split $key ,] 0 }]]
set out [open $out_dir/cells_by_unit.rpt w]
puts $out [format "%-20s %8s %8s %6s %6s %12s" unit logic buffers ties macros area_um2]
foreach unit [concat [lsearch -all -inline -not $unit_names total] total] {
  puts $out [format "%-20s %8d %8d %6d %6d %12.1f" $unit \
    [value $units $unit,logic 0] [value $units $unit,buffer 0] \
    [value $units $unit,tie 0] [value $units $unit,macro 0] [value $units $unit,area 0.0]]
}
close $out
