# Mutant 107 of the tile's control draw: the reset of load_valid in the
# array sequencer removed (reset_n stuck at 1 in its reset branch)
# edits: rtl/tile/array_sequencer.sv
195s/^    if (!reset_n) begin$/    if (1'b0) begin/
