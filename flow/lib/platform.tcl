set ::platform $::env(PLATFORM_DIR)
set ::sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set ::rcx_rules $::platform/IHP_rcx_patterns.rules

proc read_platform {{corners {slow}}} {
  read_lef $::platform/lef/sg13g2_tech.lef
  read_lef $::platform/lef/sg13g2_stdcell.lef
  read_lef $::platform/lef/$::sram_master.lef
  foreach lef [block_lefs] {
    read_lef $lef
  }

  # one session per corner set; the slow corner alone up to placement
  set names [dict create slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C]
  set sram_names [dict create slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C]
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set options {}
    if {[llength $corners] > 1} {
      set options [list -corner $corner]
    }
    read_liberty {*}$options $::platform/lib/sg13g2_stdcell_[dict get $names $corner].lib
    read_liberty {*}$options $::platform/lib/${::sram_master}_[dict get $sram_names $corner].lib
    foreach lib [block_libs $corner] {
      read_liberty {*}$options $lib
    }
  }
}

# hardened blocks below this level, as set by the level's setup
proc block_lefs {} {
  if {[info exists ::block_views]} {
    return [dict get $::block_views lef]
  }
  return {}
}

proc block_libs {corner} {
  if {[info exists ::block_views]} {
    return [dict get $::block_views $corner]
  }
  return {}
}

# sign-off reads the slow corner with 12% more wire capacitance and the fast one with 12% less,
# so the estimates do too
set ::rc_scale [dict create slow 1.12 fast 0.88 typ 1.0]

proc set_platform_rc {{corners {slow}}} {
  source $::platform/setRC.tcl
  set channel [open $::platform/setRC.tcl r]
  set lines [split [read $channel] "\n"]
  close $channel
  foreach corner $corners {
    set options {}
    if {[llength $corners] > 1} {
      set options [list -corner $corner]
    }
    set scale [dict get $::rc_scale $corner]
    foreach line $lines {
      if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line - layer resistance capacitance]} {
        set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}] {*}$options
      } elseif {[regexp {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $line - kind resistance capacitance]} {
        set_wire_rc $kind -resistance $resistance -capacitance [expr {$capacitance * $scale}] {*}$options
      }
    }
  }
}

# clock gates and lockup latches are placed by the netlist and the scan script only
proc set_platform_dont_use {} {
  set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dllrq_1 sg13g2_antennanp}
}

# the platform's own tracks miss the cell grid, so all five signal layers use the site pitch
proc make_platform_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

proc load_stage {odb {corners {slow}}} {
  read_platform $corners
  read_db $odb
  read_sdc_strict $::env(SDC)
  set_platform_rc $corners
  set_platform_dont_use
}
