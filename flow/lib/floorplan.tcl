proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc instances_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  set by_name [dict create]
  foreach inst $found {
    dict set by_name [$inst getName] $inst
  }
  return [lmap name [lsort -dictionary [dict keys $by_name]] {dict get $by_name $name}]
}

proc std_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" || ([string match "CORE_*" [$master getType]] && [$master getType] ne "CORE_SPACER")} {
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  return $area
}

# area that the netlist gains when every flop becomes its scan twin
proc scan_area_growth {swap_map} {
  set growth 0.0
  set db [ord::get_db]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $swap_map $name]} {
      set twin [$db findMaster [dict get $swap_map $name]]
      set master [$inst getMaster]
      set growth [expr {$growth + [microns [expr {[$twin getWidth] - [$master getWidth]}]] * [microns [$master getHeight]]}]
    }
  }
  return $growth
}

proc place_fixed_macro {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

proc write_stage {name} {
  write_db $::env(BUILD)/$name.odb
  write_def $::env(BUILD)/$name.def
}

# the strap of a supply net on a layer nearest the north or south edge
proc outer_strap {net_name layer edge} {
  set net [[ord::get_db_block] findNet $net_name]
  set best ""
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
        continue
      }
      if {$best eq "" || ($edge eq "north" && [$box yMax] > [$best yMax]) || ($edge eq "south" && [$box yMin] < [$best yMin])} {
        set best $box
      }
    }
  }
  if {$best eq ""} {
    error "$net_name has no strap on $layer"
  }
  return $best
}

# a supply pin on a strap, where the chip's grid feeds it
proc add_supply_tap {net_name layer x strap length} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
  }
  set pin [odb::dbBPin_create $bterm]
  set half [dbu [expr {$length / 2.0}]]
  set center [dbu $x]
  odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] \
    [expr {$center - $half}] [$strap yMin] [expr {$center + $half}] [$strap yMax]
  $pin setPlacementStatus FIRM
}

# instances that match stay within a box, which other cells may share, with the gates that drive their data
proc keep_in_box {name pattern box} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}[lmap value $box {dbu $value}]
  set count 0
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [string map {\\ ""} [$inst getName]]]} {
      continue
    }
    $region addInst $inst
    incr count
    set driver [data_driver $inst]
    if {$driver ne ""} {
      $region addInst $driver
      set_dont_touch [sta::db_inst_to_sta $driver]
      incr gates
    }
  }
  if {$count == 0} {
    error "no instance matches $pattern"
  }
  puts [format "floorplan: %d instances of %s and %d gates before them kept in %s" $count $pattern $gates $name]
}

# the logic cell that drives a flop's D pin, if it is one
proc data_driver {flop} {
  set data [$flop findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} {
    return ""
  }
  foreach iterm [[$data getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getType] eq "CORE" && [$inst getRegion] eq "NULL"} {
        return $inst
      }
    }
  }
  return ""
}
