foreach file [glob $::env(FLOW_DIR)/lib/*.tcl] {
  source $file
}
source $::env(FLOW_DIR)/vcu_slice/setup.tcl

proc report_limit_violations {stage} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(BUILD)/reports/${stage}_limits.txt
  puts [format "%s violations: max_slew %d, max_capacitance %d, max_fanout %d" $stage \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

# master, place and nets of each cell
proc cell_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets [lmap iterm [$inst getITerms] {
      set net [$iterm getNet]
      expr {$net eq "NULL" ? "-" : [$net getName]}
    }]
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $cells
}

proc cell_changes {before after} {
  set changes [dict create inserted {} removed {} resized {} moved {} reconnected {}]
  dict for {name cell} $after {
    if {![dict exists $before $name]} {
      dict lappend changes inserted $name
      continue
    }
    lassign [dict get $before $name] master location orient nets
    lassign $cell new_master new_location new_orient new_nets
    if {$new_master ne $master} {
      dict lappend changes resized $name
    } elseif {$new_nets ne $nets} {
      dict lappend changes reconnected $name
    }
    if {$new_location ne $location || $new_orient ne $orient} {
      dict lappend changes moved $name
    }
  }
  dict for {name cell} $before {
    if {![dict exists $after $name]} {
      dict lappend changes removed $name
    }
  }
  return $changes
}

proc change_counts {changes} {
  return [join [lmap {kind names} $changes {format "%d %s" [llength $names] $kind}] ", "]
}

# the routed slice at both corners
load_stage $::env(BUILD)/5_3_routed.odb {slow fast}
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_options

# The routed wires are extracted here rather than read from a sign-off run, so the flow
# never waits on sign-off.
set_extraction_rules_file $rcx_rules
extract_parasitics -for_timing -ext_model_file $rcx_rules
file mkdir $::env(BUILD)/reports
report_stage_routed 6_eco_before
report_limit_violations 6_eco_before
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]

# repair
remove_fillers
set before [cell_snapshot]
# the routed slice keeps some global overflow, accepted in routing too
global_route -start_incremental -allow_congestion
repair_design
repair_timing -setup -setup_margin $routed_setup_margin
repair_timing -hold -hold_margin $routed_hold_margin
set changes [cell_changes $before [cell_snapshot]]
set changed 0
foreach {kind names} $changes {
  incr changed [llength $names]
}
set slack_line [format "setup slack %.3f ns before, %.3f ns after; hold slack %.3f ns before, %.3f ns after" \
  $setup_before [sta::worst_slack -max] $hold_before [sta::worst_slack -min]]
puts "eco: [change_counts $changes]"

if {$changed == 0} {
  puts "eco: the repair changed nothing, so the routing is kept and the database is written as read; $slack_line"
} else {
  puts "eco: $slack_line on the repair's estimate"

  # Only new and resized cells are legalized: the others are locked around detailed placement.
  set block [ord::get_db_block]
  set resized [dict create]
  foreach name [dict get $changes resized] {
    dict set resized $name 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] && ![dict exists $resized $name]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  puts "eco: after legalization [change_counts [cell_changes $before [cell_snapshot]]]"

  # Antennas are left to the detailed router, which cures those of the nets it wires. A
  # repair_antennas -ratio_margin 30 here put jumpers into 65 routed nets that the ECO never
  # touched and that had no antenna violation.
  global_route -end_incremental
  detailed_route -output_drc $::env(BUILD)/reports/6_eco_drc.rpt
  puts "eco: [check_antennas -report_file $::env(BUILD)/reports/6_eco_antenna.rpt] antenna violations"
}

# fillers and checks
filler_placement $fill_cells
global_connect
check_placement
require_connected_supplies {VDD VSS}
detailed_route -check_only -output_drc $::env(BUILD)/reports/6_eco_final_drc.rpt

write_stage 6_final
write_verilog $::env(BUILD)/6_final.v

extract_parasitics -for_timing -ext_model_file $rcx_rules
report_stage_routed 6_eco
report_limit_violations 6_eco
puts [format "eco: setup slack %.3f ns before, %.3f ns after; hold slack %.3f ns before, %.3f ns after, extracted" \
  $setup_before [sta::worst_slack -max] $hold_before [sta::worst_slack -min]]
