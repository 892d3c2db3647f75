foreach file [glob $::env(FLOW_DIR)/lib/*.tcl] {
  source $file
}
source $::env(FLOW_DIR)/vcu_top/setup.tcl

# the top's own views for the chip, one corner a session, so that each view keeps its own
# clock-to-output; the slices are timed by their views of the same corner
set corner $::env(CORNER)
read_platform [list $corner]
read_db $::env(BUILD)/6_final.odb
set ::clock_tree_built 1
read_sdc_strict $::env(VIEWS_SDC)
set_platform_rc [list $corner]
set_propagated_clock [all_clocks]
# -for_timing hands the extraction to timing; without it the views see pin loads alone
extract_parasitics -for_timing -ext_model_file $::rcx_rules

set views $::env(BUILD)/abstract
file mkdir $views
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
