# ============================================================================
# sram_out_of_spine.sed : south-west SRAM moved into the south-west tile
# ============================================================================

# fails: orientation
# The west column's south macro, the only one in MX, moves 13 um west,
# past the spine's west edge at 139.644 um
s/^\( *- u_bin_store\S* fakeram_256x128 + FIXED\) ( -*[0-9]* \(-*[0-9]*\) ) FS ;/\1 ( 138948 \2 ) FS ;/
