# a constraint that names nothing is an error, not a warning
proc read_sdc_strict {sdc} {
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "reading $sdc: $message"
  }
  set empty {}
  foreach line [split $log "\n"] {
    if {[regexp {not found|does nothing|matches nothing} $line]} {
      lappend empty $line
    }
  }
  if {[llength $empty] > 0} {
    error "[llength $empty] constraints in $sdc match nothing:\n[join $empty \n]"
  }
}

proc require_constrained_endpoints {} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints
  set log [utl::redirectStringEnd]
  if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $log - count] && $count > 0} {
    puts [join [lrange [split $log "\n"] 0 20] "\n"]
    error "$count unconstrained endpoints"
  }
}

# placed, fixed, inside the core, on the grid, apart from each other
proc require_legal_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [dbu 0.005]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      error "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macro $name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  puts "check: [llength $macros] macros legal"
}

# every supply pin on a net of its kind, and both grids whole
proc require_connected_supplies {nets} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        if {$open < 5} {
          puts "check: [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins unconnected"
  }
  foreach net $nets {
    check_power_grid -net $net
  }
  puts "check: supplies connected"
}
