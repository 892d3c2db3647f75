foreach file [glob $::env(FLOW_DIR)/lib/*.tcl] {
  source $file
}
source $::env(FLOW_DIR)/vcu_top/setup.tcl

read_platform
read_verilog $::env(NETLIST)
link_design $design
read_sdc_strict $::env(SDC)
set_platform_rc
set_platform_dont_use

# outline from the slices' size, at about 2:1
set slices [instances_of $slice_master]
if {[llength $slices] != 4} {
  error "expected four slices, found [llength $slices]"
}
set master [[lindex $slices 0] getMaster]
set slice_width [microns [$master getWidth]]
set slice_height [microns [$master getHeight]]
set row_height 3.78
set die_width [expr {2 * $edge_margin_x + 4 * $slice_width + 3 * $slice_channel}]
set core_rows [expr {int(ceil(($die_width / $aspect - 2 * $edge_margin_y) / $row_height))}]
set die_height [expr {2 * $edge_margin_y + $core_rows * $row_height}]
set core_x0 $edge_margin_x
set core_y0 $edge_margin_y
set core_x1 [expr {$die_width - $edge_margin_x}]
set core_y1 [expr {$die_height - $edge_margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
make_platform_tracks

# slices west to east, the band above them
set band_y0 [expr {$core_y0 + $slice_height}]
set netlist_area [std_cell_area]
set band_area [expr {($core_x1 - $core_x0) * ($core_y1 - $band_y0)}]
puts [format "floorplan: die %.2f x %.2f um, aspect %.2f, band %.2f um high, top cells %.0f um2, %.0f%% of the band" \
  $die_width $die_height [expr {$die_width / $die_height}] [expr {$core_y1 - $band_y0}] $netlist_area \
  [expr {100.0 * $netlist_area / $band_area}]]
for {set k 0} {$k < 4} {incr k} {
  place_fixed_macro [lindex $slices $k] [expr {$core_x0 + $k * ($slice_width + $slice_channel)}] $core_y0 R0
}

# the channels between slices hold no cells: rows stop at the slices and one row above them
cut_rows -halo_width_x $slice_channel -halo_width_y $row_height

# streams above their own slices, clock and reset at the north centre, the rest in the band's height
set ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
proc ports_matching {ports patterns} {
  set names {}
  foreach port $ports {
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        lappend names $port
        break
      }
    }
  }
  return $names
}
set placed {}
for {set k 0} {$k < 4} {incr k} {
  set names [list "err_valid\[$k\]" "err_ready\[$k\]"]
  for {set bit [expr {32 * $k}]} {$bit < 32 * ($k + 1)} {incr bit} {
    lappend names "err_data\[$bit\]"
  }
  set x0 [expr {$core_x0 + $k * ($slice_width + $slice_channel) + 20.0}]
  set_io_pin_constraint -pin_names $names -region top:$x0-[expr {$x0 + $slice_width - 40.0}]
  lappend placed {*}$names
}
set names [ports_matching $ports $north_pins]
set_io_pin_constraint -pin_names $names -region top:[expr {$die_width / 2 - 12.0}]-[expr {$die_width / 2 + 12.0}]
lappend placed {*}$names
set names [ports_matching $ports $east_pins]
set_io_pin_constraint -pin_names $names -region right:[expr {$band_y0 + 10.0}]-[expr {$die_height - 10.0}]
lappend placed {*}$names

# Chain j runs through the j-th eighth of the band's flops from the south, so its two ports
# stand at that height on the west edge.
set band_step [expr {($die_height - 20.0 - $band_y0) / $scan_chain_count}]
for {set j 0} {$j < $scan_chain_count} {incr j} {
  set names [list "scan_in\[$j\]" "scan_out\[$j\]"]
  set y0 [expr {$band_y0 + 10.0 + $j * $band_step}]
  set_io_pin_constraint -pin_names $names -region left:$y0-[expr {$y0 + $band_step}]
  lappend placed {*}$names
}
set names [lmap port [ports_matching $ports $west_pins] {expr {$port in $placed ? [continue] : $port}}]
set_io_pin_constraint -pin_names $names -region left:[expr {$band_y0 + 10.0}]-[expr {$die_height - 10.0}]
lappend placed {*}$names
set rest [lmap port $ports {expr {$port in $placed ? [continue] : $port}}]
if {[llength $rest] > 0} {
  error "ports without a side: $rest"
}
place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer -min_distance 2 -min_distance_in_tracks

# scan flops before the grid; the TAP stays as it is
scan_swap $scan_enable $scan_exclude

write_db $::env(BUILD)/2_1_floorplan.odb
