# ============================================================================
# route.tcl : global and detailed routing of the tile
# ============================================================================

source flow/multiply_tile/setup.tcl

# Port delays count from the tree's mean arrival
set ::clock_tree_built 1
load_stage_corners 3_cts $clock_corners
set_propagated_clock [all_clocks]
set_extraction_rules_file $platform/rcx_patterns.rules

set_routing_layers -signal $min_signal_layer-$max_signal_layer \
                   -clock  $min_clock_layer-$max_clock_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $route_adjustment
set dir $build_dir/reports/5_route
file mkdir $dir

# ---------------------------------------------------------------- global route
global_route -congestion_report_file $dir/congestion.rpt

# ---------------------------------------------------------------- repair on global routes
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# A power revision gives the slack beyond its margin back for power, and
# hold is repaired again behind it
if {[info exists power_recovery]} {
  repair_timing -recover_power $power_recovery -setup_margin $power_recovery_margin
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------- fill
# Decap and filler cells go in before detailed routing, which then routes
# around their rails
filler_placement $fill_cells
global_connect
require_supplies

# The repaired cells get their routes again
global_route -congestion_report_file $dir/congestion_repaired.rpt

# ---------------------------------------------------------------- detailed route
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
               -output_drc $dir/drc.rpt

# ---------------------------------------------------------------- report and save
extract_parasitics -for_timing
require_constrained 5_route
report_stage 5_route
foreach corner $clock_corners {
  report_checks -path_delay min -corner $corner -format end -group_path_count 20 > $dir/hold_ends_$corner.rpt
  report_checks -path_delay max -corner $corner -format end -group_path_count 20 > $dir/setup_ends_$corner.rpt
}

# ---------------------------------------------------------------- spares held
if {[info exists spare_grid]} {
  source flow/lib/spare.tcl
  spare_stage_report [ord::get_db_block] 5_route
}
save_stage 5_route
