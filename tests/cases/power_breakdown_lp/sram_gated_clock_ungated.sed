# ============================================================================
# sram_gated_clock_ungated.sed : a gated SRAM clock pin at every clock edge
# ============================================================================
# On release 4.0's tile the scale store's SRAM is clocked through its own
# gate; annotated with the clock's full rate, the pin is clocked in more
# cycles than its enable allows, and the breakdown must refuse it.

# file: activity/activity.tcl
# shows: behind clock gate u_scales.u_sram.u_macro_gate.u_icg is clocked in 100.00% of cycles
/^set "::so::activity(u_scales\.u_sram\.u_macro\.clk)" /s/{[0-9.e+]* /{2.39808e+09 /
