# libraries of one corner, macros' views included
foreach lib $::env(LIBS) {
  read_liberty $lib
}
foreach lef $::env(LEFS) {
  read_lef $lef
}

# the routed layout, or its netlist
if {[file extension $::env(NETLIST)] ne ".def"} {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
  return
}
read_def $::env(NETLIST)
set block [ord::get_db_block]
if {[$block getName] ne $::env(DESIGN)} {
  error "$::env(NETLIST) holds [$block getName], not $::env(DESIGN)"
}

# The tree builder escapes the slashes of names under a kept module, and the parasitics
# name them plainly, so the escape is taken off before the SPEF is read.
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} {
    $object rename $plain
  }
}
