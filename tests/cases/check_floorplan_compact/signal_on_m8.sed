# ============================================================================
# signal_on_m8.sed : one signal wire moved to M8
# ============================================================================

# fails: routing layers
# The first M7 segment of a signal net is drawn on M8
0,/NEW M7 ( /s/NEW M7 ( /NEW M8 ( /
