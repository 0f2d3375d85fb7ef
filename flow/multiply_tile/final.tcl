# ============================================================================
# final.tcl : checks and hand-off database of the routed tile
# ============================================================================

source flow/multiply_tile/setup.tcl
load_stage 5_route

# ---------------------------------------------------------------- checks
check_placement -verbose
require_supplies
set dir $build_dir/reports/6_final
file mkdir $dir
detailed_route -check_only -output_drc $dir/drc.rpt
set violations [regexp -all {violation type} [read [open $dir/drc.rpt]]]
puts "6_final: $violations routing violations"
if {$violations > 0} {
  error "final: $violations routing violations in $dir/drc.rpt"
}

# ---------------------------------------------------------------- spares held
if {[info exists spare_grid]} {
  source flow/lib/spare.tcl
  spare_stage_report [ord::get_db_block] 6_final
}

save_stage 6_final
