set ::scan_twins [dict create \
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 \
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 \
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1 \
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2]
set ::lockup_master sg13g2_dllrq_1
set ::tie_high_master sg13g2_tiehi

proc excluded_from_scan {name patterns} {
  set plain [string map {\\ ""} $name]
  foreach pattern $patterns {
    if {[string match $pattern $plain]} {
      return 1
    }
  }
  return 0
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return [$bterm getNet]
}

proc new_net {name} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "net $name exists"
  }
  return $net
}

# every flop but the excluded becomes its scan twin, with SCE on the scan enable
proc scan_swap {scan_enable exclude} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [port_net $scan_enable]
  set count 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $::scan_twins $master_name]} {
      continue
    }
    set name [$inst getName]
    if {[excluded_from_scan $name $exclude]} {
      continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend pins [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $::scan_twins $master_name]] $name]
    foreach {pin net} $pins {
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $enable_net
    incr count
  }
  puts "scan: $count flops swapped for scan flops"
  return $count
}

proc scan_flops {exclude} {
  set twins [dict values $::scan_twins]
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $twins && ![excluded_from_scan [$inst getName] $exclude]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc inst_x {inst} {
  return [lindex [$inst getLocation] 0]
}

proc inst_y {inst} {
  return [lindex [$inst getLocation] 1]
}

# down one half in strips, up the other, so that a chain starts and ends at the north edge
proc u_order {flops strip} {
  set by_x [lsort -command {apply {{a b} {expr {[inst_x $a] - [inst_x $b]}}}} $flops]
  set half [expr {[llength $by_x] / 2}]
  set west [lrange $by_x 0 [expr {$half - 1}]]
  set east [lrange $by_x $half end]
  return [concat [serpentine $west $strip down] [serpentine $east $strip up]]
}

# strips about as high as the flops lie apart, when no height is given
proc serpentine {flops strip direction} {
  if {[llength $flops] == 0} {
    return {}
  }
  if {$strip eq "auto"} {
    set xs [lmap inst $flops {inst_x $inst}]
    set ys [lmap inst $flops {inst_y $inst}]
    set area [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1) * ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1)}]
    set strip [expr {max(1, int(sqrt(2.0 * $area / [llength $flops])))}]
  }
  set strips [dict create]
  foreach inst $flops {
    dict lappend strips [expr {[inst_y $inst] / $strip}] $inst
  }
  set keys [lsort -integer [dict keys $strips]]
  if {$direction eq "down"} {
    set keys [lreverse $keys]
  }
  set order {}
  set east_first 0
  foreach key $keys {
    set row [lsort -command {apply {{a b} {expr {[inst_x $a] - [inst_x $b]}}}} [dict get $strips $key]]
    if {$east_first} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set east_first [expr {!$east_first}]
  }
  return $order
}

# a chain that would end on a synchronizer's first stage ends one flop earlier
proc avoid_sync_end {chain patterns} {
  set last [lindex $chain end]
  if {[excluded_from_scan [$last getName] $patterns] && [llength $chain] > 1} {
    set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
  }
  return $chain
}

proc q_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [new_net "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

# the scan out port leaves whatever drove it and joins the chain's last net
proc connect_scan_out {port net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq "sg13g2_tielo" && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    } elseif {[$old getName] eq $port} {
      $old rename "${port}_unused"
    }
  }
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 && [$block findNet $port] eq "NULL"} {
    $net rename $port
  }
  $bterm connect $net
}

proc add_lockup {name data_net clock_net near} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set latch [odb::dbInst_create $block [$db findMaster $::lockup_master] $name]
  set tie [odb::dbInst_create $block [$db findMaster $::tie_high_master] ${name}_tie]
  set tie_net [new_net ${name}_reset_b]
  set out_net [new_net ${name}_q]
  [$latch findITerm D] connect $data_net
  [$latch findITerm GATE_N] connect $clock_net
  [$latch findITerm RESET_B] connect $tie_net
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm Q] connect $out_net
  foreach inst [list $latch $tie] {
    $inst setLocation {*}$near
    $inst setPlacementStatus PLACED
  }
  return $out_net
}

# a block's chain input leaves whatever the netlist tied it to
proc block_scan_in {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc block_scan_out {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
    if {$net ne "NULL"} {
      $iterm disconnect
    }
    set net [new_net "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# elements of a chain: {flop INST}, {block INST IN OUT} and {lockup CLOCK_NET}
proc stitch_chain {index scan_in scan_out elements} {
  set block [ord::get_db_block]
  set previous [port_net $scan_in]
  set xy [bterm_xy [$block findBTerm $scan_in]]
  set wire 0
  set length 0
  set first ""
  set last ""
  set lockups 0
  foreach element $elements {
    lassign $element kind inst in out
    switch $kind {
      flop {
        [$inst findITerm SCD] connect $previous
        set previous [q_net $inst]
        set here [$inst getLocation]
        incr length
      }
      block {
        block_scan_in $inst $in $previous
        set here [iterm_center [$inst findITerm $in]]
        set wire [expr {$wire + abs([lindex $here 0] - [lindex $xy 0]) + abs([lindex $here 1] - [lindex $xy 1])}]
        set previous [block_scan_out $inst $out]
        set here [iterm_center [$inst findITerm $out]]
        set xy $here
        incr length [dict get $::block_chain_lengths [[$inst getMaster] getName] $in]
      }
      lockup {
        set previous [add_lockup "scan_lockup_${index}_$lockups" $previous $inst $xy]
        incr lockups
        set here $xy
      }
    }
    set wire [expr {$wire + abs([lindex $here 0] - [lindex $xy 0]) + abs([lindex $here 1] - [lindex $xy 1])}]
    set xy $here
    if {$kind ne "lockup"} {
      if {$first eq ""} {
        set first [$inst getName]
      }
      set last [$inst getName]
    }
  }
  connect_scan_out $scan_out $previous
  set end_xy [bterm_xy [$block findBTerm $scan_out]]
  set wire [expr {$wire + abs([lindex $end_xy 0] - [lindex $xy 0]) + abs([lindex $end_xy 1] - [lindex $xy 1])}]
  return [list $length [microns $wire] $lockups $first $last]
}

proc stitch_chains {chains report} {
  set channel [open $report w]
  puts $channel [format "%-6s %7s %8s %10s  %s" chain length lockups wire_um "first ... last"]
  set total 0
  set index 0
  foreach chain $chains {
    lassign $chain scan_in scan_out elements
    lassign [stitch_chain $index $scan_in $scan_out $elements] length wire lockups first last
    puts $channel [format "%-6d %7d %8d %10.0f  %s ... %s" $index $length $lockups $wire $first $last]
    incr total $length
    incr index
  }
  puts $channel "total $total"
  close $channel
  puts [exec cat $report]
}

proc clock_net_of {inst} {
  return [[$inst findITerm CLK] getNet]
}

# lengths of a block's chains, by its scan input pins, from its own chain report
proc read_block_chains {master report count} {
  set channel [open $report r]
  set lengths {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^(\d+)\s+(\d+)\s} $line - index length]} {
      dict set ::block_chain_lengths $master "scan_in\[$index\]" $length
      lappend lengths $length
    }
  }
  close $channel
  if {[llength $lengths] != $count} {
    error "$report lists [llength $lengths] chains of $master, not $count"
  }
  return $lengths
}

proc bterm_xy {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# equal shares by x, each in U order
proc chains_by_column {flops count strip} {
  set by_x [lsort -command {apply {{a b} {expr {[inst_x $a] - [inst_x $b]}}}} $flops]
  set total [llength $by_x]
  set groups {}
  set start 0
  for {set k 0} {$k < $count} {incr k} {
    set end [expr {($total * ($k + 1)) / $count}]
    lappend groups [u_order [lrange $by_x $start [expr {$end - 1}]] $strip]
    set start $end
  }
  return $groups
}

# the port or cell that a flop's clock comes from, through buffers, inverters and clock gates
proc clock_root {inst} {
  set net [clock_net_of $inst]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_slgcp_* $master] || [string match sg13g2_lgcp_* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return [$cell getName]
    }
  }
  return ""
}

# equal shares by x; the flops of the given clock root first, a lockup latch before and after the others
proc top_chain_groups {flops count strip root} {
  set by_x [lsort -command {apply {{a b} {expr {[inst_x $a] - [inst_x $b]}}}} $flops]
  set total [llength $by_x]
  set groups {}
  set start 0
  for {set k 0} {$k < $count} {incr k} {
    set end [expr {($total * ($k + 1)) / $count}]
    set main {}
    set other {}
    foreach inst [lrange $by_x $start [expr {$end - 1}]] {
      if {[clock_root $inst] eq $root} {
        lappend main $inst
      } else {
        lappend other $inst
      }
    }
    set elements [lmap inst [serpentine $main $strip down] {list flop $inst}]
    if {[llength $other] > 0} {
      set ordered [serpentine $other $strip down]
      if {[llength $main] > 0} {
        lappend elements [list lockup [clock_net_of [lindex $main end]]]
      }
      lappend elements {*}[lmap inst $ordered {list flop $inst}]
      lappend elements [list lockup [clock_net_of [lindex $ordered end]]]
    }
    lappend groups $elements
    set start $end
  }
  return $groups
}
