source [file join [file dirname [info script]] handoff_sdc_design.tcl]

# Parasitics are read before the constraints, so that port budgets taken from the mean
# clock arrival see the built trees, and again after them, because a load set by the
# constraints is timed wrongly until the SPEF is read once more.
read_spef $::env(SPEF)
set ::clock_tree_built 1
dict for {name value} $::env(MODE_VARS) {
  set ::$name $value
  set ::env($name) $value
}
cd $::env(ROOT)
foreach file $::env(SDC) {
  source $file
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
read_spef $::env(SPEF)
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
set_cmd_units -time ns -capacitance pF
puts [format "worst setup %.6f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts [format "worst hold %.6f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

set raw $::env(OUT).raw
write_sdc -no_timestamp -digits 6 $raw

# the arrival of a clock's rising edge at a pin, early (min) or late (max)
proc rising_arrival {pin clock side} {
  set found {}
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock } [$path tag] -> name] && $name eq $clock} {
        lappend found [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $found]} {
    error "no rising edge of $clock reaches [get_full_name $pin]"
  }
  return [tcl::mathfunc::$side {*}$found]
}

# Latency of the reference pin beyond the clock's own source, which the timer adds by itself
# to a port delay without a reference pin (the insertion of a generated clock).
proc reference_latency {pin clock side} {
  set sources [[sta::find_clock $clock] sources]
  if {[llength $sources] != 1} {
    error "$clock has [llength $sources] sources, not one"
  }
  set latency [expr {[rising_arrival $pin $clock $side] - [rising_arrival [lindex $sources 0] $clock $side]}]
  return [sta::time_sta_ui $latency]
}

# A port delay against a reference pin becomes one against the clock, with the pin's latency
# added to an input and taken off an output. The timer takes the pin's late arrival for
# -max and its early arrival for -min, on outputs as well as inputs.
proc resolve {line} {
  if {!$::env(RESOLVE)} {
    return [list $line]
  }
  set pattern {^(set_input_delay|set_output_delay) (\S+) (.*)-reference_pin \[get_pins (\{[^\}]*\}|\S+)\] (.*)$}
  if {![regexp $pattern $line -> command delay options reference ports]} {
    return [list $line]
  }
  if {[regexp -- {-clock_fall|-source_latency_included|-network_latency_included} $options]} {
    error "cannot resolve the reference pin of: $line"
  }
  if {![regexp {\-clock \[get_clocks \{?([^\}\]]+)\}?\]} $options -> clock]} {
    error "no clock in: $line"
  }
  set pin [get_pins [lindex $reference 0]]
  set sides [expr {[regexp {(^| )-max( |$)} $options] ? "max" : [regexp {(^| )-min( |$)} $options] ? "min" : "min max"}]
  set lines {}
  foreach side $sides {
    set latency [reference_latency $pin $clock $side]
    set value [expr {$command eq "set_input_delay" ? $delay + $latency : $delay - $latency}]
    set flags [string trim $options]
    if {[llength $sides] == 2} {
      append flags " -$side"
    }
    if {![regexp -- {-add_delay} $flags]} {
      append flags " -add_delay"
    }
    lappend lines [format "%s %.6f %s %s" $command $value $flags $ports]
  }
  return $lines
}

# the written constraints, continued lines joined and the writer's banners left out
set file [open $raw]
set text [string map [list "\\\n" " "] [read $file]]
close $file
set title [expr {$::env(RESOLVE) ? "port budgets resolved at" : "written at"}]
set lines [list "# $::env(DESIGN) in $::env(MODE), $title $::env(CORNER)" \
  "set sdc_version 2.1" "set_units -time ns -capacitance pF" \
  "set_operating_conditions -analysis_type on_chip_variation"]
foreach line [split $text \n] {
  set line [regsub -all {\s+} [string trim $line] " "]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lappend lines {*}[resolve $line]
}
set file [open $::env(OUT) w]
puts $file [join $lines \n]
close $file
file delete $raw
puts "written $::env(OUT)"
