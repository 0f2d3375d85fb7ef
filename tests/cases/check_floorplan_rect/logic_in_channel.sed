# ============================================================================
# logic_in_channel.sed : clock root buffer in the west channel
# ============================================================================

# fails: keep-outs
# clkbuf_0_clk moves into the middle of the channel between u_tile_sw and u_tile_nw
s/^\( *- clkbuf_0_clk \S* .*PLACED\) ( -*[0-9]* -*[0-9]* )/\1 ( 70000 144720 )/
