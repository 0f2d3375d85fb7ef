# ============================================================================
# tile_channel_wide.sed : south-west tile moved to the die corner
# ============================================================================

# fails: tile channels
# u_tile_sw drops to the south edge, which opens the west channel far past 12 um
s/^\( *- u_tile_sw multiply_tile + FIXED\) ( -*[0-9]* -*[0-9]* )/\1 ( 0 0 )/
