# ============================================================================
# grade_1200_rect.tcl : top settings of the grade's rectangular outline
# ============================================================================

# The grade's settings hold, spare cells included
source flow/segment_engine/grade_1200.tcl

# ---------------------------------------------------------------- spine
# The spine holds every unit of the top between the two tile columns; its
# width is derived in the plan's derivative section
set spine_width    100.0
set pair_channel   10.0

# ---------------------------------------------------------------- pins
# Segment pins on the north edge and result pins on the south edge, each
# row centred on the spine
set north_pin_step 0.24
set south_pin_step 0.336
set scan_pin_step  0.48
