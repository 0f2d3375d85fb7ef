# ============================================================================
# extract_parasitics.tcl : extracted parasitics of one routed level
# ============================================================================

# The routed layout is read from its DEF, with the kit's extraction rules
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_def $::env(DEF)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF)
puts "parasitics: extracted from $::env(DEF) in $::env(SPEF)"
