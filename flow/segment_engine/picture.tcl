# ============================================================================
# picture.tcl : layout picture of segment_engine from its DEF
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The spine's cells are too small to show below about 0.12 um a pixel, so
# the working picture is drawn wide. Supply wires would hide them.
set width 3000
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}

save_image -width $width \
           -display_option {Nets/Power false} \
           -display_option {Nets/Ground false} \
           $::env(PICTURE_PNG)
