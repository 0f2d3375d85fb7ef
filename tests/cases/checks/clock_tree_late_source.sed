# Clock source 300 ps late, which puts every sink beyond the insertion limit
# edits: constraints/segment_engine.func.sdc
# fails: clock_tree
# shows: misses: insertion
/^create_clock/a set_clock_latency -source 300 [get_clocks clk]
