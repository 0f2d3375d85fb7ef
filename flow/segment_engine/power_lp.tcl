# ============================================================================
# power_lp.tcl : top settings of release 4.0, the power revision
# ============================================================================
# Read after the grade's and the rectangular outline's settings
# (grade_1200_rect.tcl), which hold but where this file replaces them. The
# outline, its floorplan, pins, channels, feed points and spare groups are
# those of release 3.0.

# ---------------------------------------------------------------- clock tree
set clock_buffers           {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R}
set clock_sink_cluster_size 32

# ---------------------------------------------------------------- spare cells
# Every spare cell, flops included, is held from sizing, buffering and
# removal in every stage after it is placed; the flops are freed only while
# the tree builder runs, off the clock
set spare_hold 1

# ---------------------------------------------------------------- bin store clock gates
# Each bin-store SRAM's clock gate, hung on the register tree after the tree
# is built, drives the macro's clock pin alone: an ICGx1 gave 390 ps of slew
# there against 320 ps (run 024)
set sram_clock_gate_master ICGx4_ASAP7_75t_R
