# ============================================================================
# multiply_tile.flow.sdc : layout constraints of the tile, scan enable free
# ============================================================================

source [file join [file dirname [info script]] multiply_tile.func.sdc]

# Layout leaves the scan enable free, so that repair sees the shift paths
# from each scan flop to the next and pads them for hold. Sign-off holds it
# by case analysis in each mode.
unset_case_analysis [get_ports scan_en]
