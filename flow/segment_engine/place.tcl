# ============================================================================
# place.tcl : placement and repair of segment_engine
# ============================================================================

source flow/segment_engine/setup.tcl
load_stage 1_floorplan

set_routing_layers -signal $min_signal_layer-$max_signal_layer \
                   -clock  $min_clock_layer-$max_clock_layer

# ---------------------------------------------------------------- global placement
global_placement -timing_driven -density $place_density

# ---------------------------------------------------------------- repair
estimate_parasitics -placement
buffer_ports
repair_design
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_R/H
repair_timing -setup

# ---------------------------------------------------------------- legal placement
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------- report and save
estimate_parasitics -placement
report_stage 2_place
save_stage 2_place
