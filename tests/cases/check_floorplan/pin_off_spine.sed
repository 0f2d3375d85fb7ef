# ============================================================================
# pin_off_spine.sed : result pin moved off the spine edge
# ============================================================================

# fails: pin sides
# The result valid pin is moved from the spine edge to the west edge
/^    - result_valid + NET/,/FIXED/s/FIXED ( [0-9]* /FIXED ( 0 /
