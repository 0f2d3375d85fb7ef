# Swaps the first two flops of chain 0 of the tile
# fails: scan_unchanged
1{h;d}
2{G}
