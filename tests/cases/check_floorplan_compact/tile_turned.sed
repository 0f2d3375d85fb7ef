# ============================================================================
# tile_turned.sed : north-east tile placed unmirrored
# ============================================================================

# fails: orientation
# u_tile_ne as R0 turns its pin edge away from the spine
s/^\( *- u_tile_ne multiply_tile + FIXED ( -*[0-9]* -*[0-9]* )\) FN/\1 N/
