# Mutant 20 of the top's first draw: the reset of u_tile_register_ne in the
# collector stuck inactive ('reset_n_q' stuck at 1 in '~reset_n_q' of
# segment_engine.sv, line 38, in the logic of that instance's reset pin)
# edits: rtl/top/result_collector.sv
97s/^    \.reset          (reset),$/    .reset          (1'b0),/
