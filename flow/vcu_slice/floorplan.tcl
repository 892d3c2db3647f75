foreach file [glob $::env(FLOW_DIR)/lib/*.tcl] {
  source $file
}
source $::env(FLOW_DIR)/vcu_slice/setup.tcl

read_platform
read_verilog $::env(NETLIST)
link_design $design
read_sdc_strict $::env(SDC)
set_platform_rc
set_platform_dont_use

# size from the netlist: scan twins, then tree and repair, at the target utilization
set srams [instances_of $::sram_master]
if {[llength $srams] != 4} {
  error "expected four SRAMs, found [llength $srams]"
}
set sram_master [[lindex $srams 0] getMaster]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]
set netlist_area [std_cell_area]
set scan_growth [scan_area_growth $::scan_twins]
set planned_area [expr {($netlist_area + $scan_growth) * (1.0 + $growth_after_scan)}]
set free_area [expr {$planned_area / $utilization_target}]

set site_width 0.48
set row_height 3.78
set core_width [snap_up [expr {$sram_width + 2 * $channel_width}] $site_width]
set core_height_needed [expr {($free_area + 4 * $sram_width * $sram_height) / $core_width}]

# the SRAM column with its gap, in whole rows, and the three logic strips
set column_rows [expr {4 * int(ceil($sram_height / $row_height)) + int(round($sram_gap / $row_height))}]
set logic_rows [expr {int(ceil($core_height_needed / $row_height)) - $column_rows}]
set band_a_rows [expr {int(round($logic_rows * $band_a_share))}]
set control_rows [expr {int(round($logic_rows * $control_share))}]
set band_b_rows [expr {$logic_rows - $band_a_rows - $control_rows}]
set core_height [expr {($column_rows + $logic_rows) * $row_height}]

set core_x0 $die_margin_x
set core_y0 $die_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_x1 + $die_margin_x}] [expr {$core_y1 + $die_margin_y}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
make_platform_tracks

puts [format "floorplan: netlist %.0f um2, scan %.0f um2, planned %.0f um2, free area %.0f um2" \
  $netlist_area $scan_growth $planned_area $free_area]
puts [format "floorplan: core %.2f x %.2f um, rows control %d, band A %d, band B %d" \
  $core_width $core_height $control_rows $band_a_rows $band_b_rows]

# SRAM column, south to north: SRAM3 (MX), band B, SRAM2 (R0), gap, SRAM1 (MX), band A, SRAM0 (R0)
set sram_rows [expr {int(ceil($sram_height / $row_height))}]
set sram_x [snap_down [expr {$core_x0 + ($core_width - $sram_width) / 2}] $site_width]
set y3 $core_y0
set y2 [expr {$y3 + ($sram_rows + $band_b_rows) * $row_height}]
set y1 [expr {$y2 + ($sram_rows + int(round($sram_gap / $row_height))) * $row_height}]
set y0 [expr {$y1 + ($sram_rows + $band_a_rows) * $row_height}]
place_fixed_macro [lindex $srams 0] $sram_x $y0 R0
place_fixed_macro [lindex $srams 1] $sram_x $y1 MX
place_fixed_macro [lindex $srams 2] $sram_x $y2 R0
place_fixed_macro [lindex $srams 3] $sram_x $y3 MX

# keep-outs: rows are cut around each SRAM, and two rows more are blocked along its pin edge
foreach inst $srams orient {R0 MX R0 MX} {
  set box [$inst getBBox]
  set x0 [expr {[microns [$box xMin]] - $keepout_x}]
  set x1 [expr {[microns [$box xMax]] + $keepout_x}]
  if {$orient eq "R0"} {
    set edge [microns [$box yMin]]
    create_blockage -region [list $x0 [expr {$edge - $keepout_pins}] $x1 $edge]
  } else {
    set edge [microns [$box yMax]]
    create_blockage -region [list $x0 $edge $x1 [expr {$edge + $keepout_pins}]]
  }
}

# the side channels hold no rows, so the grid drops no via stacks across their tracks
cut_rows -halo_width_x [expr {$core_x1 - $sram_x - $sram_width + $keepout_x}] -halo_width_y $keepout_y

# pins on the north edge, in groups from west to east
set die_width [expr {$core_x1 + $die_margin_x}]
set group_count [llength $pin_groups]
set ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
set placed {}
for {set k 0} {$k < $group_count} {incr k} {
  set names {}
  foreach port $ports {
    foreach pattern [lindex $pin_groups $k] {
      if {[string match $pattern $port] && $port ni $placed} {
        lappend names $port
        lappend placed $port
      }
    }
  }
  set x0 [expr {$die_width * $k / $group_count + 10.0}]
  set x1 [expr {$die_width * ($k + 1) / $group_count - 10.0}]
  set_io_pin_constraint -pin_names $names -region top:$x0-$x1
}
set rest [lmap port $ports {expr {$port in $placed ? [continue] : $port}}]
if {[llength $rest] > 0} {
  error "ports in no pin group: $rest"
}
place_pins -hor_layers Metal5 -ver_layers $pin_layer -min_distance 2 -min_distance_in_tracks

# constants and scan flops, before the grid
insert_tiecells sg13g2_tielo/L_LO -prefix tie_low_
insert_tiecells sg13g2_tiehi/L_HI -prefix tie_high_
scan_swap $scan_enable $scan_exclude

# read registers at their SRAM's DOUT pins, which leave 1.68 ns for the wire and the setup
foreach inst $srams orient {R0 MX R0 MX} q {0 1 2 3} {
  set box [$inst getBBox]
  if {$orient eq "R0"} {
    place_at_pins $inst {A_DOUT[%d]} [format $read_registers $q] [expr {[$box yMin] - [dbu $keepout_pins]}] down
  } else {
    place_at_pins $inst {A_DOUT[%d]} [format $read_registers $q] [expr {[$box yMax] + [dbu $keepout_pins]}] up
  }
}

write_db $::env(BUILD)/2_1_floorplan.odb
