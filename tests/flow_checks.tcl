# each of the flow's checks must refuse a placed slice spoiled in its own way
foreach file [glob $::env(FLOW_DIR)/lib/*.tcl] {
  source $file
}
set cases [file dirname [info script]]/cases
read_platform
read_db $::env(PLACED)

proc expect_refusal {name script} {
  if {[catch {uplevel #0 $script} message]} {
    puts "refused: $name ($message)"
    return 1
  }
  puts "not refused: $name"
  return 0
}

set passed 0
set failed 0
proc tally {result} {
  if {$result} {
    incr ::passed
  } else {
    incr ::failed
  }
}

tally [expect_refusal "constraint that matches nothing" [list read_sdc_strict $cases/unmatched.sdc]]

tally [expect_refusal "unconstrained endpoint" {
  read_sdc_strict $cases/unconstrained.sdc
  require_constrained_endpoints
}]

set sram [lindex [instances_of $::sram_master] 1]
tally [expect_refusal "overlapping macro" {
  $sram setPlacementStatus PLACED
  $sram setLocation {*}[[lindex [instances_of $::sram_master] 0] getLocation]
  $sram setPlacementStatus FIRM
  require_legal_macros
}]

set cell ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    set cell $inst
    break
  }
}
tally [expect_refusal "unconnected supply" {
  [$cell findITerm VDD] disconnect
  require_connected_supplies {VDD VSS}
}]

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
