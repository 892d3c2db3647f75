# Not part of the flow: the experiment of run 015, which asked whether the top's filler cells
# set the time of sign-off's step that holds the GDS to the database. It reads the routed top,
# keeps filler cells only within KEEP_UM of a logic cell (in x, and in rows within KEEP_UM in y),
# removes the rest in runs of at least MIN_GAP_UM, and writes a copy of the final files.
# Environment as for the top's stages, with BUILD a folder holding a copy of 6_final.odb.
foreach file [glob $::env(FLOW_DIR)/lib/*.tcl] {
  source $file
}
source $::env(FLOW_DIR)/vcu_top/setup.tcl

proc thin_fillers {fill_masters keep_um min_gap_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set keep [expr {round($keep_um * $dbu)}]
  set min_gap [expr {round($min_gap_um * $dbu)}]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict set rows [$box yMin] [list [$box yMax] [$box xMin] [$box xMax]]
  }
  set row_ys [lsort -integer [dict keys $rows]]
  set fills {}
  set zones {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} { continue }
    set box [$inst getBBox]
    if {[$master getName] in $fill_masters} {
      dict lappend fills [$box yMin] [list [$box xMin] [$box xMax] $inst]
      continue
    }
    set y0 [expr {[$box yMin] - $keep}]
    set y1 [expr {[$box yMax] + $keep}]
    set x0 [expr {[$box xMin] - $keep}]
    set x1 [expr {[$box xMax] + $keep}]
    foreach y $row_ys {
      if {$y >= $y1} { break }
      if {[lindex [dict get $rows $y] 0] <= $y0} { continue }
      dict lappend zones $y [list $x0 $x1]
    }
  }
  set removed 0
  set kept 0
  dict for {y row_fills} $fills {
    # merged keep zones of this row
    set merged {}
    if {[dict exists $zones $y]} {
      foreach zone [lsort -integer -index 0 [dict get $zones $y]] {
        lassign $zone a b
        if {[llength $merged] && $a <= [lindex $merged end 1]} {
          lset merged end 1 [expr {max([lindex $merged end 1], $b)}]
        } else {
          lappend merged [list $a $b]
        }
      }
    }
    # runs of fillers outside every zone
    set runs {}
    set run {}
    set run_x1 ""
    set zone_index 0
    foreach fill [lsort -integer -index 0 $row_fills] {
      lassign $fill x0 x1 inst
      while {$zone_index < [llength $merged] && [lindex $merged $zone_index 1] <= $x0} {
        incr zone_index
      }
      set inside [expr {$zone_index < [llength $merged] && [lindex $merged $zone_index 0] < $x1}]
      if {$inside || ($run_x1 ne "" && $x0 != $run_x1)} {
        if {[llength $run]} { lappend runs $run }
        set run {}
        set run_x1 ""
      }
      if {$inside} { incr kept; continue }
      lappend run [list $x0 $x1 $inst]
      set run_x1 $x1
    }
    if {[llength $run]} { lappend runs $run }
    foreach run $runs {
      set width [expr {[lindex $run end 1] - [lindex $run 0 0]}]
      if {$width < $min_gap} {
        incr kept [llength $run]
        continue
      }
      foreach fill $run {
        odb::dbInst_destroy [lindex $fill 2]
        incr removed
      }
    }
  }
  puts "thin_fillers: removed $removed fillers, kept $kept"
}

load_stage $::env(BUILD)/6_final.odb {slow}
thin_fillers $fill_cells $::env(KEEP_UM) $::env(MIN_GAP_UM)
check_placement
write_db $::env(BUILD)/6_thin.odb
write_def $::env(BUILD)/6_thin.def
write_verilog $::env(BUILD)/6_thin.v
write_platform_gds $::env(BUILD)/6_thin.gds
