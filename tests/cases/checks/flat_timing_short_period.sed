# Functional clock cut from 937 to 600 ps, which no path of the design meets
# edits: constraints/segment_engine.func.sdc
# fails: flat_timing
s/-period 937/-period 600/
