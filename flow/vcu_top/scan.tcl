# Each top chain is a loop in a stripe of the band: from its west end eastwards along the
# stripe's upper half, back westwards along its lower half, with the slice's two chains spliced
# into the way back. A chain thus starts and ends on flops of the top at the west end, where
# the scan ports are, and no port path starts at a slice's lockup latch.

# equal shares of the flops by height, lowest stripe first
proc stripes_by_height {flops count} {
  set by_y [lsort -command {apply {{a b} {expr {[inst_y $a] - [inst_y $b]}}}} $flops]
  set total [llength $by_y]
  set stripes {}
  set start 0
  for {set k 0} {$k < $count} {incr k} {
    set end [expr {($total * ($k + 1)) / $count}]
    lappend stripes [lrange $by_y $start [expr {$end - 1}]]
    set start $end
  }
  return $stripes
}

# columns about as wide as the flops lie apart, when no width is given; the upper half of each column
# goes east, the lower half comes back
proc stripe_loop {flops width} {
  if {$width ne "auto"} {
    set width [dbu $width]
  } else {
    set xs [lmap inst $flops {inst_x $inst}]
    set ys [lmap inst $flops {inst_y $inst}]
    set area [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1) * ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1)}]
    set width [expr {max(1, int(sqrt(2.0 * $area / [llength $flops])))}]
  }
  set columns [dict create]
  foreach inst $flops {
    dict lappend columns [expr {[inst_x $inst] / $width}] $inst
  }
  set out {}
  set back {}
  set back_count 0
  set upward 1
  foreach key [lsort -integer [dict keys $columns]] {
    set column [lsort -command {apply {{a b} {expr {[inst_y $a] - [inst_y $b]}}}} [dict get $columns $key]]
    set count [llength $column]
    set half [expr {$count / 2}]
    if {$count % 2 && [llength $out] <= $back_count} {
      incr half
    }
    set lower [lrange $column 0 [expr {$count - $half - 1}]]
    set upper [lrange $column [expr {$count - $half}] end]
    lappend out {*}[expr {$upward ? $upper : [lreverse $upper]}]
    lappend back [expr {$upward ? [lreverse $lower] : $lower}]
    incr back_count [llength $lower]
    set upward [expr {!$upward}]
  }
  return [list $out [concat {*}[lreverse $back]]]
}

proc has_reset {inst} {
  set net [[$inst findITerm RESET_B] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# The last flop drives scan_out, so it must be on clk, have a reset, so that the port is known
# from reset on, and not be a synchronizer's first stage.
proc move_end_flop {flops root sync_patterns} {
  for {set k [expr {[llength $flops] - 1}]} {$k >= max(0, [llength $flops] - 50)} {incr k -1} {
    set inst [lindex $flops $k]
    if {[clock_root $inst] eq $root && [has_reset $inst] && ![excluded_from_scan [$inst getName] $sync_patterns]} {
      return [concat [lreplace $flops $k $k] [list $inst]]
    }
  }
  error "no flop with a reset on $root near the end of a chain"
}

# elements of a top chain: its stripe's loop with the slice's two chains on the way back, and the
# flops of other clock branches in one stretch between lockup latches
proc top_chain {stripe width root slice first_chain sync_patterns} {
  lassign [stripe_loop $stripe $width] out back
  set back [move_end_flop $back $root $sync_patterns]
  set pin_x [lindex [iterm_center [$slice findITerm "scan_in\[$first_chain\]"]] 0]
  set splice 0
  while {$splice < [llength $back] - 1 && [inst_x [lindex $back $splice]] > $pin_x} {
    incr splice
  }
  set order [concat $out [lrange $back 0 [expr {$splice - 1}]] [list slice] [lrange $back $splice end]]

  set others [lmap inst $order {expr {$inst ne "slice" && [clock_root $inst] ne $root ? $inst : [continue]}}]
  if {[llength $others] > 0} {
    set at [lsearch -exact $order [lindex $others 0]]
    set order [lmap inst $order {expr {$inst in $others ? [continue] : $inst}}]
    set order [linsert $order $at {*}$others]
  }

  set elements {}
  set previous ""
  foreach inst $order {
    if {$inst eq "slice"} {
      foreach chain [list $first_chain [expr {$first_chain + 1}]] {
        lappend elements [list block $slice "scan_in\[$chain\]" "scan_out\[$chain\]"]
      }
      set previous ""
      continue
    }
    set other [expr {$inst in $others}]
    if {$previous ne "" && $other != ($previous in $others)} {
      lappend elements [list lockup [clock_net_of $previous]]
    }
    lappend elements [list flop $inst]
    set previous $inst
  }
  return $elements
}
