# ============================================================================
# estimate_parasitics.tcl : placement estimate of one level's parasitics
# ============================================================================

# Stands in for extracted parasitics until a level is routed. The layout is
# read from its DEF, so any stage of either level serves.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_def $::env(DEF)

# Wire models of the kit, and the clock layer where the level routes its tree
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(CLOCK_WIRE_LAYER) ne ""} {
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
}

estimate_parasitics -placement -spef_file $::env(SPEF)
puts "parasitics: placement estimate of $::env(DEF) in $::env(SPEF)"
