# ============================================================================
# segment_pin_south.sed : one segment pin moved to the south edge
# ============================================================================

# fails: pin sides
# seg_in_data[0] keeps its x and drops to the south edge
/^ *- seg_in_data\[0\] /,/FIXED/s/FIXED ( \(-*[0-9]*\) -*[0-9]* )/FIXED ( \1 240 )/
