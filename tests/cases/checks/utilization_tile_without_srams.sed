# The tile's SRAMs left out of its placement, so its core is mostly empty
# edits: the tile's DEF
# fails: utilization
/^ *- .* fakeram[0-9_x]* + /d
