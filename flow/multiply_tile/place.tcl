# ============================================================================
# place.tcl : placement, scan chains and repair of the tile
# ============================================================================

source flow/multiply_tile/setup.tcl
source flow/multiply_tile/scan.tcl
load_stage 1_floorplan

set_routing_layers -signal $min_signal_layer-$max_signal_layer \
                   -clock  $min_clock_layer-$max_clock_layer

# ---------------------------------------------------------------- first placement
global_placement -timing_driven -density $place_density

# ---------------------------------------------------------------- spare cells
# Only a grade that sets spare_grid carries them. The groups come before the
# chains are stitched, so that their flops join the chains
if {[info exists spare_grid]} {
  source flow/lib/spare.tcl
  file mkdir $build_dir/reports/2_place
  insert_spare_cells $build_dir/reports/2_place/spare_cells.rpt
}

# ---------------------------------------------------------------- scan chains
# Chains are stitched by location once the flops have places, then the
# placement is refined around the new links
stitch_scan_chains
global_placement -incremental -density $place_density

# Spare flops are held once they are on their chains
if {[info exists spare_grid]} {
  spare_hold_flops [ord::get_db_block]
}

# ---------------------------------------------------------------- repair
estimate_parasitics -placement
buffer_ports
repair_design

# ---------------------------------------------------------------- legal placement
detailed_placement
check_placement -verbose
global_connect
require_supplies

# ---------------------------------------------------------------- report and save
estimate_parasitics -placement
require_constrained 2_place
report_stage 2_place
if {[info exists spare_grid]} {
  spare_stage_report [ord::get_db_block] 2_place
}
save_stage 2_place
