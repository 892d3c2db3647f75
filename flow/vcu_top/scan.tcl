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

# a reset tied off behind repair buffers is no reset
proc has_reset {inst} {
  set net [[$inst findITerm RESET_B] getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return 1
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      return 0
    }
    if {![string match sg13g2_buf_* $master]} {
      return 1
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Whether every register in the logic before a flop's D input has a reset, within a few
# levels: a flop with a reset that loads data from registers without one is unknown again
# one cycle after reset.
proc loads_known {inst} {
  set pending [list [list [$inst findITerm D] 24]]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry iterm depth
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {[dict size $seen] > 3000} {
      return 0
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      continue
    }
    set master [$driver getMaster]
    if {[$master isBlock] || [$driver findITerm GATE] ne "NULL"} {
      return 0
    }
    if {[$driver findITerm CLK] ne "NULL"} {
      if {![has_reset $driver]} {
        return 0
      }
      continue
    }
    if {$depth == 0} {
      return 0
    }
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} {
        lappend pending [list $input [expr {$depth - 1}]]
      }
    }
  }
  return 1
}

# The last flop drives scan_out, so it must be on clk, have a reset and load only known data,
# so that the port is known from reset on, and not be a synchronizer's first stage.
proc move_end_flop {flops root sync_patterns} {
  for {set k [expr {[llength $flops] - 1}]} {$k >= max(0, [llength $flops] - 50)} {incr k -1} {
    set inst [lindex $flops $k]
    if {[clock_root $inst] eq $root && [has_reset $inst] && [loads_known $inst]
        && ![excluded_from_scan [$inst getName] $sync_patterns]} {
      return [concat [lreplace $flops $k $k] [list $inst]]
    }
  }
  error "no flop with a reset on $root near the end of a chain"
}

# Shorter order by reversing stretches of up to a window's length, the ends kept: 2-opt on
# Manhattan distance between the flops' places, repeated while it gains.
proc shorten_path {flops window} {
  set xs [lmap inst $flops {inst_x $inst}]
  set ys [lmap inst $flops {inst_y $inst}]
  set count [llength $flops]
  set gained 1
  while {$gained} {
    set gained 0
    for {set i 0} {$i < $count - 2} {incr i} {
      set ax [lindex $xs $i]
      set ay [lindex $ys $i]
      set bx [lindex $xs $i+1]
      set by [lindex $ys $i+1]
      set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
      set last [expr {min($count - 2, $i + $window)}]
      for {set k [expr {$i + 2}]} {$k <= $last} {incr k} {
        set cx [lindex $xs $k]
        set cy [lindex $ys $k]
        set dx [lindex $xs $k+1]
        set dy [lindex $ys $k+1]
        if {abs($ax - $cx) + abs($ay - $cy) + abs($bx - $dx) + abs($by - $dy) < $ab + abs($cx - $dx) + abs($cy - $dy)} {
          set flops [lreplace $flops $i+1 $k {*}[lreverse [lrange $flops $i+1 $k]]]
          set xs [lreplace $xs $i+1 $k {*}[lreverse [lrange $xs $i+1 $k]]]
          set ys [lreplace $ys $i+1 $k {*}[lreverse [lrange $ys $i+1 $k]]]
          set bx [lindex $xs $i+1]
          set by [lindex $ys $i+1]
          set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
          set gained 1
        }
      }
    }
  }
  return $flops
}

# the place in a path where a detour to a block's pins costs least
proc cheapest_splice {flops x y} {
  set best 1
  set best_cost ""
  for {set k 1} {$k < [llength $flops]} {incr k} {
    lassign [[lindex $flops $k-1] getLocation] ax ay
    lassign [[lindex $flops $k] getLocation] bx by
    set cost [expr {abs($ax - $x) + abs($ay - $y) + abs($bx - $x) + abs($by - $y) - abs($ax - $bx) - abs($ay - $by)}]
    if {$best_cost eq "" || $cost < $best_cost} {
      set best $k
      set best_cost $cost
    }
  }
  return $best
}

# elements of a top chain: its stripe's loop, shortened, with the slice's two chains where they
# cost least, and the flops of other clock branches in one stretch between lockup latches
proc top_chain {stripe width window root slice first_chain sync_patterns} {
  lassign [stripe_loop $stripe $width] out back
  set back [move_end_flop $back $root $sync_patterns]
  set path [shorten_path [concat $out $back] $window]
  set pins [iterm_center [$slice findITerm "scan_in\[$first_chain\]"]]
  set splice [cheapest_splice $path {*}$pins]
  set order [concat [lrange $path 0 [expr {$splice - 1}]] [list slice] [lrange $path $splice end]]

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

# The RTL ties each slice's scan inputs to 0. An AND with scan_en at each slice pin keeps them
# at 0 outside shift, so that the slices see the same inputs as in the RTL in every other mode.
proc gate_block_scan_inputs {blocks count enable master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set enable_net [port_net $enable]
  foreach inst $blocks {
    for {set k 0} {$k < $count} {incr k} {
      set pin [$inst findITerm "scan_in\[$k\]"]
      set chain [$pin getNet]
      set name "scan_gate_[$inst getName]_$k"
      set gate [odb::dbInst_create $block $master $name]
      set gated [new_net ${name}_x]
      $pin disconnect
      $pin connect $gated
      [$gate findITerm A] connect $chain
      [$gate findITerm B] connect $enable_net
      [$gate findITerm X] connect $gated
      $gate setLocation {*}[iterm_center $pin]
      $gate setPlacementStatus PLACED
      set_dont_touch [sta::db_inst_to_sta $gate]
    }
  }
}
