# ============================================================================
# scan_flop_unswapped.sed : one scan flop put back to a plain flop
# ============================================================================

# fails: scan chains
# The first scan flop goes back to a plain flop, which breaks its chain
0,/ SDFHx1_ASAP7_75t_R /s// DFFHQNx1_ASAP7_75t_R /
