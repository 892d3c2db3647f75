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
    if {[$master getType] eq "CORE" || [string match "CORE_*" [$master getType]]} {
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

# hard keep-out around a macro, in whole rows vertically
proc macro_keepout {inst margin_x margin_y} {
  set box [$inst getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x0 [expr {max([microns [$box xMin]] - $margin_x, [microns [$core xMin]])}]
  set y0 [expr {max([microns [$box yMin]] - $margin_y, [microns [$core yMin]])}]
  set x1 [expr {min([microns [$box xMax]] + $margin_x, [microns [$core xMax]])}]
  set y1 [expr {min([microns [$box yMax]] + $margin_y, [microns [$core yMax]])}]
  create_blockage -region [list $x0 $y0 $x1 $y1]
}

proc write_stage {name} {
  write_db $::env(BUILD)/$name.odb
  write_def $::env(BUILD)/$name.def
}
