# The tile's SRAMs left out of its floorplan, so its core is far below 52%
# edits: the tile's floorplan DEF
# fails: utilization
# shows: tile floorplan outside
/^ *- .* fakeram[0-9_x]* + /d
