# ============================================================================
# setup.tcl : layout settings of the multiply tile
# ============================================================================

source flow/lib/common.tcl
source flow/lib/scan.tcl

# ---------------------------------------------------------------- floorplan
# Cells, taps and SRAMs over the core
set core_utilization   0.52
set core_aspect        1.0
set core_margin        1.08
set site_name          asap7sc7p5t
set tap_cell           TAPCELL_ASAP7_75t_R
set tap_distance       25

# Each SRAM row hugs the core edge and has its pin channel on the west side
set sram_channel       8.0
set sram_halo          1.0

# M5 straps, a VDD and VSS pair at each pitch, from the core's west edge
set m5_strap_width     0.12
set m5_strap_spacing   0.072
set m5_strap_pitch     5.4
set m5_strap_offset    0.300

# Units that hold the SRAMs, by instance name
set weight_store       u_weights
set scale_store        u_scales
set row_buffer         u_rows

# ---------------------------------------------------------------- pins
set pin_layer          M4
set pin_corner_keepout 4.0

# ---------------------------------------------------------------- routing
set min_signal_layer   M2
set max_signal_layer   M6
set min_clock_layer    M4
set max_clock_layer    M6

# ---------------------------------------------------------------- scan
set scan_chains        4
set scan_enable        scan_en
set scan_in            scan_in
set scan_out           scan_out

# ---------------------------------------------------------------- placement
set place_density      0.60

# ---------------------------------------------------------------- clock tree
set clock_corners      {SS FF}
set clock_buffers      {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_buffer  BUFx12f_ASAP7_75t_R
set clock_wire_layer   M5
set clock_max_skew     40
set setup_margin       0
set hold_margin        10

# ---------------------------------------------------------------- routing and fill
set route_adjustment   0.20

# Each threshold flavour needs fill of its own implant beside its cells
set fill_cells         {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}

# ---------------------------------------------------------------- speed grade
# A grade's own settings replace those above
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  source flow/multiply_tile/grade_$::env(GRADE).tcl
}

# ---------------------------------------------------------------- power revision
# Release 4.0's settings, in a file of their own, come after the grade's
if {[info exists ::env(POWER)] && $::env(POWER) ne ""} {
  source flow/multiply_tile/power_$::env(POWER).tcl
}
