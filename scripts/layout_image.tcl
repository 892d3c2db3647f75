set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
if {[info exists ::env(EXTRA_LEFS)]} {
  foreach lef $::env(EXTRA_LEFS) {
    read_lef $lef
  }
}
read_def $::env(DEF)

# cells, macros and pins, with only the layers that IMAGE_LAYERS names
set shown [expr {[info exists ::env(IMAGE_LAYERS)] ? $::env(IMAGE_LAYERS) : {}}]
set options {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2 Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
  if {$layer ni $shown} {
    lappend options -display_option [list "Layers/$layer" false]
  }
}
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 900}]
save_image -width $width {*}$options $::env(IMAGE)
