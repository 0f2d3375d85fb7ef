# ============================================================================
# grade_1200_compact.tcl : top settings of the compact outline
# ============================================================================
# Read with the grade's settings, before those of the power revision, whose
# clock tree, spare and SRAM gate settings hold here too.

source flow/segment_engine/grade_1200.tcl

# ---------------------------------------------------------------- spine
set spine_width      60.0
set pair_channel     10.0

# ---------------------------------------------------------------- bin store
# Columns back to back; the read band between the macros of each column
set store_column_gap 2.0
set store_gap        12.0

# The M5 strap pairs start this far east of the west column's pin edge,
# clear of the pin edges and bar ends of both columns
set store_strap_phase 4.06

# ---------------------------------------------------------------- pins
set north_pin_step   0.24
set south_pin_step   0.24
set scan_pin_step    0.336

# ---------------------------------------------------------------- clock tree
# Each bin-store SRAM gate stays on the clock while the tree is built, and
# moves up the tree after it while that brings its SRAM pin nearer the
# registers' mean arrival
set sram_gate_in_tree 1
