# Mutant 91 of the top's control draw: '~reset_n' stuck at 1 in the enable of
# g_feed[2].u_feed_gate in the array sequencer. The sign-off drew it in
# u_tile_sw alone, and the trial puts it into every tile.
# edits: rtl/tile/array_sequencer.sv
233s/^      \.enable      (shift | load | ~reset_n),$/      .enable      (shift | load | ((segment == 2) ? 1'b1 : ~reset_n)),/
