set ::scan_twins [dict create \
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 \
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 \
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1 \
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2]
set ::lockup_master sg13g2_dllrq_1
set ::tie_high_master sg13g2_tiehi

proc excluded_from_scan {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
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

proc serpentine {flops strip direction} {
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

# the scan out port leaves whatever drove it and takes the lockup latch
proc free_scan_out {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getType] eq "CORE_TIELOW" || [[$inst getMaster] getName] eq "sg13g2_tielo"} {
        if {[llength [$old getITerms]] == 1} {
          odb::dbInst_destroy $inst
        }
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    } elseif {[$old getName] eq $port} {
      $old rename "${port}_unused"
    }
  }
  set net [$block findNet $port]
  if {$net eq "NULL"} {
    set net [new_net $port]
  }
  $bterm connect $net
  return $net
}

proc add_lockup {name data_net clock_net out_net near} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set latch [odb::dbInst_create $block [$db findMaster $::lockup_master] $name]
  set tie [odb::dbInst_create $block [$db findMaster $::tie_high_master] ${name}_tie]
  set tie_net [new_net ${name}_reset_b]
  [$latch findITerm D] connect $data_net
  [$latch findITerm GATE_N] connect $clock_net
  [$latch findITerm RESET_B] connect $tie_net
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm Q] connect $out_net
  foreach inst [list $latch $tie] {
    $inst setLocation {*}[$near getLocation]
    $inst setPlacementStatus PLACED
  }
  return $latch
}

# chain k: scan_in[k], its flops in U order, a lockup latch, scan_out[k]
proc stitch_chains {chains report} {
  set channel [open $report w]
  puts $channel [format "%-6s %6s %12s  %s" chain flops wire_um "first ... last"]
  set total 0
  for {set k 0} {$k < [llength $chains]} {incr k} {
    lassign [lindex $chains $k] scan_in scan_out members
    set previous [port_net $scan_in]
    set wire 0.0
    set from [[ord::get_db_block] findBTerm $scan_in]
    set last_xy [bterm_xy $from]
    foreach inst $members {
      [$inst findITerm SCD] connect $previous
      set previous [q_net $inst]
      set xy [$inst getLocation]
      set wire [expr {$wire + abs([lindex $xy 0] - [lindex $last_xy 0]) + abs([lindex $xy 1] - [lindex $last_xy 1])}]
      set last_xy $xy
    }
    set last [lindex $members end]
    set clock_net [[$last findITerm CLK] getNet]
    set out_net [free_scan_out $scan_out]
    add_lockup "scan_lockup_$k" $previous $clock_net $out_net $last
    set end_xy [bterm_xy [[ord::get_db_block] findBTerm $scan_out]]
    set wire [microns [expr {$wire + abs([lindex $end_xy 0] - [lindex $last_xy 0]) + abs([lindex $end_xy 1] - [lindex $last_xy 1])}]]
    puts $channel [format "%-6d %6d %12.0f  %s ... %s" $k [llength $members] $wire [[lindex $members 0] getName] [$last getName]]
    incr total [llength $members]
  }
  puts $channel "total $total"
  close $channel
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
