# ============================================================================
# clock.tcl : clock tree and timing repair of the tile
# ============================================================================

source flow/multiply_tile/setup.tcl
load_stage_corners 2_place $clock_corners

set_routing_layers -signal $min_signal_layer-$max_signal_layer \
                   -clock  $min_clock_layer-$max_clock_layer

# ---------------------------------------------------------------- spare flops off the tree
# Only a grade with spare cells has them
if {[info exists spare_grid]} {
  source flow/lib/spare.tcl
  set spare_flops [spare_flops_off_clock [ord::get_db_block]]
}

# ---------------------------------------------------------------- tree
# Clock wires are priced as the M5 trunks on which they run; the platform's
# own clock estimate has more than twice M5's resistance
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
# A power revision may set the leaves' cluster size and the tree's rules
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
                     -max_skew $clock_max_skew {*}[clock_tree_options]
set_propagated_clock [all_clocks]

if {[info exists spare_flops]} {
  file mkdir $build_dir/reports/3_cts
  spare_flops_on_leaves [ord::get_db_block] $spare_flops $build_dir/reports/3_cts/spare_clock.rpt
}

# ---------------------------------------------------------------- constraints behind the tree
# Port delays count from the mean clock arrival, which only the built tree
# gives, so the constraints are read again
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------- repair
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
require_supplies

# ---------------------------------------------------------------- report and save
estimate_parasitics -placement
require_constrained 3_cts
report_stage 3_cts
report_clock_skew                          > $build_dir/reports/3_cts/clock_skew.rpt
report_clock_latency -include_internal_latency > $build_dir/reports/3_cts/clock_latency.rpt
if {[info exists spare_grid]} {
  spare_stage_report [ord::get_db_block] 3_cts
}
save_stage 3_cts
