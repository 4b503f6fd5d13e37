set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# LAYOUT
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
read_def $::env(FLOW_IMAGE_DEF)

# PICTURE
set width 1200
if {[info exists ::env(FLOW_IMAGE_WIDTH)]} {
  set width $::env(FLOW_IMAGE_WIDTH)
}

# Supply straps and tracks hide the cells at this scale
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Tracks/Pref false} $::env(FLOW_IMAGE_PNG)
