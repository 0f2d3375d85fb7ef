# ============================================================================
# picture.tcl : image of a saved stage from its DEF
# ============================================================================

# Run in OpenROAD itself, which cannot read the router's database but reads
# the DEF that every stage writes beside it
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Supply wires would hide the cells
set width 1200
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
save_image -width $width \
           -display_option {Nets/Power false} \
           -display_option {Nets/Ground false} \
           $::env(PICTURE_PNG)
