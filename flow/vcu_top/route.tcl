foreach file [glob $::env(FLOW_DIR)/lib/*.tcl] {
  source $file
}
source $::env(FLOW_DIR)/vcu_top/setup.tcl
source $::env(FLOW_DIR)/vcu_top/antenna.tcl

open_routing_stage

# Timed flat, the slices' own registers join the mean clock arrival that the port budgets
# count from, and move it away from the top's own: 0.25 ns later at the fast corner with views
# that had no wires, 0.08 ns earlier with views that have them. Ports on clk therefore keep
# that much more hold slack here, inputs and outputs alike.
set_output_delay {*}[at_mean_arrival clk] -min -$flat_hold_allowance [get_ports {err_ready* m_axis_* scan_out*}]
set_input_delay {*}[at_mean_arrival clk] -min -$flat_hold_allowance [get_ports {err_valid* err_data* m_axis_tready scan_en scan_in*}]
set_routing_options

# thin blockages at the layer's minimum space beside each long edge of a wide strap, so
# that a signal's own minimum space from them keeps it the wider space from the strap
set block [ord::get_db_block]
set strap_layer [[$block getTech] findLayer $max_signal_layer]
set min_space [$strap_layer getSpacing]
set strip_far [expr {[dbu $wide_strap_space] - $min_space}]
set keepouts 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne $strap_layer || [$wire isVia]} {
        continue
      }
      set x0 [$wire xMin]
      set y0 [$wire yMin]
      set x1 [$wire xMax]
      set y1 [$wire yMax]
      if {[expr {min($x1 - $x0, $y1 - $y0)}] <= [dbu $wide_strap_width]} {
        continue
      }
      if {$x1 - $x0 > $y1 - $y0} {
        odb::dbObstruction_create $block $strap_layer $x0 [expr {$y1 + $min_space}] $x1 [expr {$y1 + $strip_far}]
        odb::dbObstruction_create $block $strap_layer $x0 [expr {$y0 - $strip_far}] $x1 [expr {$y0 - $min_space}]
      } else {
        odb::dbObstruction_create $block $strap_layer [expr {$x1 + $min_space}] $y0 [expr {$x1 + $strip_far}] $y1
        odb::dbObstruction_create $block $strap_layer [expr {$x0 - $strip_far}] $y0 [expr {$x0 - $min_space}] $y1
      }
      incr keepouts 2
    }
  }
}
puts "wide strap keep-outs on $max_signal_layer: $keepouts"

# The slices' views carry no antenna figures, so the router cannot see how much gate a
# slice's pin drives or how much metal a slice's output already has: a diode guards each.
protect_block_pins [instances_of $slice_master] $antenna_master
global_connect
detailed_placement
check_placement

route_and_repair
finish_routed 6_final
