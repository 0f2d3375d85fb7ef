# ============================================================================
# route.tcl : global and detailed routing of segment_engine
# ============================================================================

source flow/segment_engine/setup.tcl
source flow/segment_engine/corners.tcl

# Port delays count from the tree's mean arrival
set ::clock_tree_built 1
load_top_corners 3_cts $clock_corners
set_propagated_clock [all_clocks]
set_extraction_rules_file $platform/rcx_patterns.rules

set block [ord::get_db_block]
set dir   $build_dir/reports/5_route
file mkdir $dir

# Signals stay on M2 to M7: M8 and M9 carry the supply mesh alone
set_routing_layers -signal $min_signal_layer-$max_signal_layer \
                   -clock  $min_clock_layer-$max_clock_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $route_adjustment

# ---------------------------------------------------------------- global route
global_route -congestion_report_file $dir/congestion.rpt -verbose

# ---------------------------------------------------------------- repair on global routes
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

# The repaired cells get their routes again
global_route -congestion_report_file $dir/congestion_repaired.rpt
estimate_parasitics -global_routing
report_stage 4_route

# Spares are listed at both saves of the stage
if {[info exists spare_grid]} {
  source flow/lib/spare.tcl
  spare_stage_report $block 4_route
}
save_stage 4_route

# ---------------------------------------------------------------- detailed route
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
               -output_drc $dir/drc.rpt -verbose 1

# ---------------------------------------------------------------- repair on extracted wires
# Each round extracts the routed wires, repairs setup, hold and limits at
# both corners and routes the changed nets again
repair_routed_timing -rounds 3 -hold_margin $hold_margin
global_connect

# ---------------------------------------------------------------- report and save
detailed_route -check_only -output_drc $dir/drc_final.rpt
puts "5_route: [regexp -all {violation type} [read [open $dir/drc_final.rpt]]] routing violations"
puts "5_route: [check_wiring] wiring faults"
extract_parasitics -for_timing
require_constrained 5_route
report_stage 5_route
foreach corner $clock_corners {
  report_checks -path_delay min -corner $corner -format end -group_path_count 20 > $dir/hold_ends_$corner.rpt
  report_checks -path_delay max -corner $corner -format end -group_path_count 20 > $dir/setup_ends_$corner.rpt
}
report_clock_skew                              > $dir/clock_skew.rpt
report_clock_latency -include_internal_latency > $dir/clock_latency.rpt
if {[info exists spare_grid]} {
  spare_stage_report $block 5_route
}
save_stage 5_route
