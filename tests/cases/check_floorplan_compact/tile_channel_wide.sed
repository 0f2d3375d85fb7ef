# ============================================================================
# tile_channel_wide.sed : north-west tile raised 10 um
# ============================================================================

# fails: tile channels
# u_tile_nw moves north, which opens the west channel past 12 um
s/^\( *- u_tile_nw multiply_tile + FIXED\) ( \(-*[0-9]*\) -*[0-9]* )/\1 ( \2 160096 )/
