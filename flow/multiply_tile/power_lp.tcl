# ============================================================================
# power_lp.tcl : tile settings of release 4.0, the power revision
# ============================================================================
# Read after the grade's settings (grade_1200.tcl), which hold but where
# this file replaces them. Synthesis settings of 4.0 stand in flow/power_lp.mk.

# ---------------------------------------------------------------- floorplan
# The tile drops into the four placements of release 3.0, so it keeps the
# core of the grade's tile (137.484 x 137.700 um, die 139.644 x 139.860 um)
# whatever its cell area. Utilization stays within 51 to 53%.
set core_size                  {137.484 137.700}
set core_utilization_tolerance 1.0

# ---------------------------------------------------------------- clock tree
set clock_buffers           {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R}
set clock_sink_cluster_size 32

# ---------------------------------------------------------------- power recovery
# On global routes, cells on paths with slack beyond the margin are sized
# down; the margin covers what detailed routing and the placements take
set power_recovery        100
set power_recovery_margin 25

# ---------------------------------------------------------------- spare cells
# Every spare cell, flops included, is held from sizing, buffering and
# removal in every stage after it is placed; the flops are freed only while
# the tree builder runs, off the clock
set spare_hold 1
