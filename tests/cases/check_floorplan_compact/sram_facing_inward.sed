# ============================================================================
# sram_facing_inward.sed : north-west SRAM turned to face the east column
# ============================================================================

# fails: orientation
# The west column's north macro, the only one in R0, is mirrored to MY
s/^\( *- u_bin_store\S* fakeram_256x128 + FIXED ( -*[0-9]* -*[0-9]* )\) N ;/\1 FN ;/
