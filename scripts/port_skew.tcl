source [file join [file dirname [info script]] flat_design.tcl]

set clock [get_clocks clk]
puts "period_ns [get_property $clock period]"
set registers [dict create]
foreach cell [all_registers -rise_clock $clock -edge_triggered -cells] {
  dict set registers [get_full_name $cell] 1
}

# the clock pin of each rising-edge register on a path through a port of the slice
proc port_registers {pins} {
  set found {}
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    if {[dict exists $::registers [get_full_name $cell]]} {
      lappend found [get_pins -of_objects $cell -filter "is_clock"]
    }
  }
  return $found
}

# Every slice port is registered on both sides but the clock, the reset and the test ports,
# so the registers on either side of each such port are listed with their clock arrival.
foreach slice $slices {
  set name [get_full_name $slice]
  foreach pin [get_pins -of_objects $slice] {
    set port [get_property $pin lib_pin_name]
    if {[string match {scan_*} $port] || $port in {clk rst_n test_mode}} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      set outside [port_registers [get_fanin -to $pin -startpoints_only]]
      set inside [port_registers [get_fanout -from $pin -endpoints_only]]
    } else {
      set inside [port_registers [get_fanin -to $pin -startpoints_only]]
      set outside [port_registers [get_fanout -from $pin -endpoints_only]]
    }
    foreach {side clock_pins} [list top $outside slice $inside] {
      foreach clock_pin $clock_pins {
        puts [format "register %s %s %s %.4f %.4f %s" $name $side $port \
          [get_property $clock_pin arrival_min_rise] [get_property $clock_pin arrival_max_rise] [get_full_name $clock_pin]]
      }
    }
  }
}
