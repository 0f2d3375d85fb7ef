# ============================================================================
# multiply_tile_1200.flow.sdc : layout constraints of the 1.2 GHz tile
# ============================================================================

source [file join [file dirname [info script]] multiply_tile_1200.func.sdc]

# Layout leaves the scan enable free, so that repair sees the shift paths
# from each scan flop to the next and pads them for hold. Sign-off holds it
# by case analysis in each mode.
unset_case_analysis [get_ports scan_en]
