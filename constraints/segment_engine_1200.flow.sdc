# ============================================================================
# segment_engine_1200.flow.sdc : layout constraints of the 1.2 GHz top
# ============================================================================

source [file join [file dirname [info script]] segment_engine_1200.func.sdc]

# Layout leaves the scan enable free, so that repair sees the shift paths
# between scan flops and across the tile edges and pads them for hold.
# Sign-off holds it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]

# Both sign-off modes hold the scan enable constant, so no path from it is
# ever timed there. It arrives at the clock edge here, which leaves its
# buffer tree the whole cycle and keeps repair from rebuilding it for speed.
set_input_delay {*}$outside -max 0 [get_ports scan_en]

# The tile's budget lets result_valid change as early as the tile's mean
# clock (min 0), but its own register and port buffer hold it 114 ps past
# that at SS (run 007 flat timing). Since the top clocks its capture about
# 70 ps after the tile's registers, the top must add that delay itself, so
# the layout repairs hold through the pin with 106 ps of margin (114 ps less
# the 8 ps hold uncertainty). Sign-off times the plain hold check.
set_min_delay 106 -through [get_pins u_tile_*/result_valid]
