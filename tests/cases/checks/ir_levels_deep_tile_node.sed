# The top's VDD node of u_tile_ne at 0.68 V, a drop of 20 mV (3.2% of 0.63 V)
# before the tile's own
# edits: the top's VDD node voltages
# fails: ir_levels
# shows: misses: VDD at u_tile_ne
s/^\(u_tile_ne,VDD,[^,]*,[^,]*,[^,]*\),.*/\1,0.680000/
