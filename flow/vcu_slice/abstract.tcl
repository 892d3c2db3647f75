foreach file [glob $::env(FLOW_DIR)/lib/*.tcl] {
  source $file
}
source $::env(FLOW_DIR)/vcu_slice/setup.tcl

# one corner a session, so that each view keeps its own clock-to-output
set corner $::env(CORNER)
read_platform [list $corner]
read_db $::env(BUILD)/$::env(ABSTRACT_STAGE).odb
read_sdc_strict $::env(SDC)
set_platform_rc
if {[llength [[ord::get_db_block] getNets]] > 0 && $::env(ABSTRACT_STAGE) ne "6_final"} {
  estimate_parasitics -placement
}

file mkdir $::env(BUILD)/abstract
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(BUILD)/abstract/$design.lef
}
write_timing_model -library_name ${design}_$corner $::env(BUILD)/abstract/${design}_$corner.lib
