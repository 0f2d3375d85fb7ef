# ============================================================================
# sram_clock_halved.sed : ungated SRAM clock pin at half the clock's edges
# ============================================================================

# file: activity/activity.tcl
# shows: SRAM u_scales.u_sram.u_macro has no clock gate but is clocked in 50.00% of cycles
/^set "::so::activity(u_scales\.u_sram\.u_macro\.clk)" /s/{2\.39808e+09 /{1.19904e+09 /
