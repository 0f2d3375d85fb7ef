# Mutant 90 of the tile's control draw: 'segment == 2'(row)' stuck at 1 in
# the enable of g_ring[3] in the pooling unit
# edits: rtl/tile/pooling_unit.sv
196s/(drain_step & (segment == 2'(row)))/(drain_step \& ((row == 3) ? 1'b1 : (segment == 2'(row))))/
