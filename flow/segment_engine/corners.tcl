# ============================================================================
# corners.tcl : slow and fast corners of the top in one session
# ============================================================================

# The tiles' timing views differ by corner, unlike the SRAM's single
# typical view, so each corner reads its own list of macro views from
# CORNER_MACRO_LIBS
proc load_top_corners {stage corners} {
  define_corners {*}$corners
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  foreach corner $corners {
    foreach lib [concat $::env(${corner}_LIBS) $::env(${corner}_MACRO_LIBS)] {
      read_liberty -corner $corner $lib
    }
  }
  set_dont_use $::env(LAYOUT_DONT_USE)
  read_db $::build_dir/$stage.odb
  read_constraints
}
