# ============================================================================
# cell_in_keepout.sed : clock root buffer against the south-west tile
# ============================================================================

# fails: keep-outs
# clkbuf_0_clk moves to 0.1 um east of u_tile_sw's spine edge
s/^\( *- clkbuf_0_clk \S* .*PLACED\) ( -*[0-9]* -*[0-9]* )/\1 ( 139744 70200 )/
