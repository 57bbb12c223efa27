# ============================================================================
# picture.tcl  Image of a placed or routed level
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE)
