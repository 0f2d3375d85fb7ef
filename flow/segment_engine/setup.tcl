# ============================================================================
# setup.tcl : layout settings of segment_engine
# ============================================================================

source flow/lib/common.tcl

# ---------------------------------------------------------------- floorplan
set site_name      asap7sc7p5t
set tap_cell       TAPCELL_ASAP7_75t_R
set tap_distance   25
set macro_halo     1.0

# Spine between the pairs, channels between the tiles of a pair, and the
# corridor under the notch face that carries the segment stream and clock
set spine_width    80.0
set pair_channel   10.0
set corridor       15.0

# Bin store: two columns of two SRAMs with a pin channel between them
set store_channel  18.56
set store_gap      8.0

# ---------------------------------------------------------------- pins
set pin_layer      M5
set pin_depth      0.48
set notch_pin_setback 0.096

# ---------------------------------------------------------------- routing
set min_signal_layer M2
set max_signal_layer M7
set min_clock_layer  M4
set max_clock_layer  M7

# ---------------------------------------------------------------- placement
set place_density  0.55

# Tile outputs that enable a clock gate at the top, held beside their pins
set gated_result_ports {result_valid}

# ---------------------------------------------------------------- clock tree
set clock_corners     {SS FF}
set clock_buffers     {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_wire_layer  M5
set setup_margin      0
set hold_margin       10

# ---------------------------------------------------------------- routing and finish
set route_adjustment  0.25
# Decaps fill the wide gaps, so that the spine's free rows take far fewer cells
set filler_cells      {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
                       DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# ---------------------------------------------------------------- speed grade
# A grade's own settings replace those above
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  source flow/segment_engine/grade_$::env(GRADE).tcl
}

# ---------------------------------------------------------------- power revision
# Release 4.0's settings, in a file of their own, come after the grade's
if {[info exists ::env(POWER)] && $::env(POWER) ne ""} {
  source flow/segment_engine/power_$::env(POWER).tcl
}
