# a diode beside each input pin of a block, and beside each gate that a block's output drives
proc protect_block_pins {blocks master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set count 0
  foreach inst $blocks {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        add_diode $block $master $net [iterm_center $iterm] "[$inst getName]_[[$iterm getMTerm] getName]"
        incr count
      } elseif {[$iterm isOutputSignal]} {
        foreach sink [$net getITerms] {
          set gate [$sink getInst]
          if {[$sink isInputSignal] && [[$gate getMaster] getType] ne "BLOCK"} {
            add_diode $block $master $net [$gate getLocation] "[$gate getName]_[[$sink getMTerm] getName]"
            incr count
          }
        }
      }
    }
  }
  puts "antenna: $count diodes at the blocks' pins"
}

proc add_diode {block master net xy name} {
  set diode [odb::dbInst_create $block $master "antenna_[string map {\\ "" [ _ ] _ . _ / _} $name]"]
  [$diode findITerm A] connect $net
  $diode setLocation {*}$xy
  $diode setPlacementStatus PLACED
}
