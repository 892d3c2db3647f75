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

# registers of a macro's output bus right under the pins that feed them, with the gates before them:
# gates in the row next to the keep-out, registers in the two rows beyond, each row packed from the pins' places
proc place_at_pins {macro pin_format pattern edge_y direction} {
  set block [ord::get_db_block]
  set rows [list [list] [list] [list]]
  foreach inst [$block getInsts] {
    set plain [string map {\\ ""} [$inst getName]]
    if {![string match $pattern $plain] || ![regexp {\[(\d+)\][^\[]*$} $plain - bit]} {
      continue
    }
    set pin [$macro findITerm [format $pin_format $bit]]
    if {$pin eq "NULL"} {
      error "[$macro getName] has no pin [format $pin_format $bit]"
    }
    set x [lindex [iterm_center $pin] 0]
    lset rows [expr {1 + $bit % 2}] [concat [lindex $rows [expr {1 + $bit % 2}]] [list [list $x $inst]]]
    set gate [data_driver $inst]
    if {$gate ne ""} {
      lset rows 0 [concat [lindex $rows 0] [list [list $x $gate]]]
      set_dont_touch [sta::db_inst_to_sta $gate]
    }
  }
  set count 0
  set wide [wide_rows]
  for {set k 0} {$k < 3} {incr k} {
    if {$direction eq "down"} {
      set row [lindex [lsort -integer -decreasing -index 0 [lmap row $wide {expr {[lindex [$row getOrigin] 1] + [[$row getSite] getHeight] <= $edge_y ? [list [lindex [$row getOrigin] 1] $row] : [continue]}}]] $k 1]
    } else {
      set row [lindex [lsort -integer -index 0 [lmap row $wide {expr {[lindex [$row getOrigin] 1] >= $edge_y ? [list [lindex [$row getOrigin] 1] $row] : [continue]}}]] $k 1]
    }
    set y [lindex [$row getOrigin] 1]
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set next [$row getBBox]
    set next [$next xMin]
    foreach entry [lsort -integer -index 0 [lindex $rows $k]] {
      lassign $entry x inst
      set width [[$inst getMaster] getWidth]
      set left [expr {$origin + (($x - $width / 2 - $origin) / $site) * $site}]
      set left [expr {max($left, $next)}]
      $inst setOrient [$row getOrient]
      $inst setLocation $left $y
      $inst setPlacementStatus LOCKED
      set next [expr {$left + $width}]
      incr count
    }
    if {$next > [[$row getBBox] xMax]} {
      error "the row at [microns $y] um cannot hold the registers of [$macro getName]"
    }
  }
  puts [format "floorplan: %d registers and gates of %s placed at its pins" $count [$macro getName]]
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc wide_rows {} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    if {[[$row getBBox] getDX] > [dbu 500]} {
      lappend rows $row
    }
  }
  return $rows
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
