source [file join [file dirname [info script]] handoff_sdc_design.tcl]

# the hand-off constraints alone, as another team's timer reads them
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# checks that sign-off times beside setup and hold
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set_cmd_units -time ns -capacitance pF
puts [format "worst setup %.6f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts [format "worst hold %.6f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
if {[info exists ::env(PATHS)]} {
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 4 > $::env(PATHS).setup
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 4 > $::env(PATHS).hold
}
