# ============================================================================
# power_lp.tcl : tile settings of release 4.0, the power revision
# ============================================================================
# Read after the grade's settings (grade_1200.tcl), which hold but where
# this file replaces them.

# ---------------------------------------------------------------- clock tree
set clock_buffers     {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R}
