# ============================================================================
# finish.tcl : fill, checks and final database of segment_engine
# ============================================================================

source flow/segment_engine/setup.tcl
source flow/segment_engine/corners.tcl

set ::clock_tree_built 1
load_top_corners 5_route $clock_corners
set_propagated_clock [all_clocks]
set_extraction_rules_file $platform/rcx_patterns.rules

set dir $build_dir/reports/6_final
file mkdir $dir

# ---------------------------------------------------------------- fill
# Every gap in the rows gets a filler, which the kit's rules ask for
filler_placement $filler_cells
global_connect
check_placement -verbose
require_supplies

# ---------------------------------------------------------------- checks
detailed_route -check_only -output_drc $dir/drc.rpt
set violations [regexp -all {violation type} [read [open $dir/drc.rpt]]]
set faults     [check_wiring]
puts "6_final: $violations routing violations, $faults wiring faults"

# ---------------------------------------------------------------- spares held
if {[info exists spare_grid]} {
  source flow/lib/spare.tcl
  spare_stage_report [ord::get_db_block] 6_final
}

# ---------------------------------------------------------------- save and report
# The database and DEF are written before extraction, which drops the
# router's patches
save_stage 6_final

extract_parasitics -for_timing
require_constrained 6_final
report_stage 6_final
foreach corner $clock_corners {
  report_checks -path_delay min -corner $corner -format end -group_path_count 20 > $dir/hold_ends_$corner.rpt
  report_checks -path_delay max -corner $corner -format end -group_path_count 20 > $dir/setup_ends_$corner.rpt
}
report_clock_skew                              > $dir/clock_skew.rpt
report_clock_latency -include_internal_latency > $dir/clock_latency.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/limits.rpt
