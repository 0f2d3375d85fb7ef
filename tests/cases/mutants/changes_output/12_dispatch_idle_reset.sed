# Mutant 12 of the tile's first draw of the release run: the reset of
# dispatch_idle removed, so the flag is 1 in reset instead of 0. It changes
# a tile output and must come out shown different.
# edits: rtl/tile/multiply_tile.sv
321s/^    if (!reset_n) begin$/    if (1'b0) begin/
