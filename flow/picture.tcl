# ============================================================================
# picture.tcl  Image of a placed level
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(BUILD_DIR)/4_place.def
save_image -width 2000 $::env(BUILD_DIR)/place.png
