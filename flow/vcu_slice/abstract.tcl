foreach file [glob $::env(FLOW_DIR)/lib/*.tcl] {
  source $file
}
source $::env(FLOW_DIR)/vcu_slice/setup.tcl

# one corner a session, so that each view keeps its own clock-to-output
set corner $::env(CORNER)
set stage $::env(ABSTRACT_STAGE)
read_platform [list $corner]
read_db $::env(BUILD)/$stage.odb
set tree_built [expr {$stage in {4_cts 5_route 6_final}}]
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc_strict $::env(VIEWS_SDC)
set_platform_rc [list $corner]
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
# the views' arcs and insertion delays must count the slice's wires: -for_timing hands the
# extraction to timing, without it the views are written from pin loads alone
if {$stage eq "6_final"} {
  extract_parasitics -for_timing -ext_model_file $::rcx_rules
} else {
  estimate_parasitics -placement
}

set views $::env(BUILD)/abstract
file mkdir $views
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
