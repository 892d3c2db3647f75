proc report_stage {stage} {
  set reports $::env(BUILD)/reports
  file mkdir $reports
  estimate_parasitics -placement
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} > $reports/${stage}_setup.txt
  report_checks -path_delay min -group_path_count 5 -sort_by_slack > $reports/${stage}_hold.txt
  set channel [open $reports/${stage}_summary.txt w]
  puts $channel [format "setup_wns_ns %.3f" [sta::worst_slack -max]]
  puts $channel [format "setup_tns_ns %.3f" [sta::total_negative_slack -max]]
  puts $channel [format "hold_wns_ns %.3f" [sta::worst_slack -min]]
  puts $channel [format "std_cell_area_um2 %.0f" [std_cell_area]]
  puts $channel [format "utilization_pct %.1f" [expr {100.0 * [std_cell_area] / [free_core_area]}]]
  puts $channel [format "instances %d" [llength [[ord::get_db_block] getInsts]]]
  close $channel
  puts [exec cat $reports/${stage}_summary.txt]
}

# core area less the macros, as the floorplan target counts it
proc free_core_area {} {
  set core [[ord::get_db_block] getCoreArea]
  set area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set box [$inst getBBox]
      set area [expr {$area - [microns [$box getDX]] * [microns [$box getDY]]}]
    }
  }
  return $area
}

proc report_congestion_estimate {stage} {
  set reports $::env(BUILD)/reports
  set clean [check_routability -report_file $reports/${stage}_congestion.rpt]
  puts "congestion: [expr {$clean ? "routes clean" : "overflow, see ${stage}_congestion.rpt"}]"
}

# timing on routed or global-routed parasitics, without a new estimate
proc report_stage_routed {stage} {
  set reports $::env(BUILD)/reports
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} > $reports/${stage}_setup.txt
  report_checks -path_delay min -group_path_count 5 -sort_by_slack > $reports/${stage}_hold.txt
  set channel [open $reports/${stage}_summary.txt w]
  puts $channel [format "setup_wns_ns %.3f" [sta::worst_slack -max]]
  puts $channel [format "setup_tns_ns %.3f" [sta::total_negative_slack -max]]
  puts $channel [format "hold_wns_ns %.3f" [sta::worst_slack -min]]
  puts $channel [format "hold_tns_ns %.3f" [sta::total_negative_slack -min]]
  puts $channel [format "std_cell_area_um2 %.0f" [std_cell_area]]
  puts $channel [format "utilization_pct %.1f" [expr {100.0 * [std_cell_area] / [free_core_area]}]]
  close $channel
  puts [exec cat $reports/${stage}_summary.txt]
}
