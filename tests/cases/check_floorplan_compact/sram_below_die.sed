# ============================================================================
# sram_below_die.sed : south-east SRAM moved below the die
# ============================================================================

# fails: orientation
# The east column's south macro, the only one in R180, keeps its x and
# starts 10 um below the south edge
s/^\( *- u_bin_store\S* fakeram_256x128 + FIXED\) ( \(-*[0-9]*\) -*[0-9]* ) S ;/\1 ( \2 -10000 ) S ;/
