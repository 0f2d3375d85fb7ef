# ============================================================================
# result_pin_outside_spine.sed : one result pin moved under the south-west tile
# ============================================================================

# fails: pin sides
# res_out_data[0] stays on the south edge at x 120 um, west of the spine
/^ *- res_out_data\[0\] /,/FIXED/s/FIXED ( -*[0-9]* \(-*[0-9]*\) )/FIXED ( 120000 \1 )/
