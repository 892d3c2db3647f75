foreach file [glob $::env(FLOW_DIR)/lib/*.tcl] {
  source $file
}
source $::env(FLOW_DIR)/vcu_top/setup.tcl

load_stage $::env(BUILD)/2_1_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# band: rails and TopMetal1 straps above each slice's column, and a TopMetal1 pair in each channel, which
# joins the band's TopMetal2 straps to those over the slices; the whole die: TopMetal2 straps
set slices [instances_of $slice_master]
set core [[ord::get_db_block] getCoreArea]
set core_x0 [microns [$core xMin]]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
foreach slice $slices {
  set x0 [microns [[$slice getBBox] xMin]]
  set width [microns [[$slice getBBox] getDX]]
  set count [expr {int(($width - $band_strap_offset - $band_strap_pitch / 2.0 - $band_strap_width) / $band_strap_pitch) + 1}]
  add_pdn_stripe -grid core -layer TopMetal1 -width $band_strap_width -pitch $band_strap_pitch \
    -offset [expr {$x0 - $core_x0 + $band_strap_offset}] -number_of_straps $count -starts_with POWER
}
foreach west [lrange $slices 0 end-1] east [lrange $slices 1 end] {
  set middle [expr {([microns [[$west getBBox] xMax]] + [microns [[$east getBBox] xMin]]) / 2.0}]
  add_pdn_stripe -grid core -layer TopMetal1 -width $channel_strap_width -spacing $channel_strap_spacing \
    -offset [expr {$middle - $core_x0 - ($channel_strap_width + $channel_strap_spacing) / 2.0}] \
    -pitch [microns [$core dx]] -number_of_straps 1 -starts_with POWER
}
add_pdn_stripe -grid core -layer TopMetal2 -width $top_strap_width -pitch $top_strap_pitch -offset $top_strap_offset \
  -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# slices: their TopMetal1 straps join every TopMetal2 strap that crosses them
define_pdn_grid -name slice -macro -cells $slice_master -grid_over_boundary -halo 0
add_pdn_connect -grid slice -layers {TopMetal1 TopMetal2}

pdngen

# ten taps from the chip's grid on the outermost TopMetal2 straps: north VDD at 1/6, 1/2, 5/6 and VSS at 1/3, 2/3, south the reverse
set die [[ord::get_db_block] getDieArea]
set width [microns [$die dx]]
set taps [dict create \
  north [dict create VDD {1 3 5} VSS {2 4}] \
  south [dict create VDD {2 4} VSS {1 3 5}]]
set channel [open $::env(BUILD)/reports/power_sources.txt w]
foreach edge {north south} {
  foreach net {VDD VSS} {
    set strap [outer_strap $net TopMetal2 $edge]
    foreach sixth [dict get $taps $edge $net] {
      set x [expr {$width * $sixth / 6.0}]
      add_supply_tap $net TopMetal2 $x $strap $tap_length
      puts $channel [format "%s %s %s %.2f %.2f" $net $edge TopMetal2 $x [microns [expr {([$strap yMin] + [$strap yMax]) / 2}]]]
    }
  }
}
close $channel
puts [exec cat $::env(BUILD)/reports/power_sources.txt]

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_stage 2_floorplan
