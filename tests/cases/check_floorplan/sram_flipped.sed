# ============================================================================
# sram_flipped.sed : row-buffer SRAM turned away from the array
# ============================================================================

# fails: sram rows
# The first row-buffer SRAM is turned R0, so its read data pins face the die edge
0,/ fakeram_256x64 + FIXED \(.*\) FS ;/s// fakeram_256x64 + FIXED \1 N ;/
