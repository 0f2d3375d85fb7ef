# ============================================================================
# die_area_above_goal.sed : spine widened by 10 um
# ============================================================================

# fails: outline
# The die grows 10 um east and the east tiles move with its edge, so every
# tile stays flush and only the area (101,300 um2) breaks the goal
s/^DIEAREA ( 0 0 ) ( 339336 289980 ) ;/DIEAREA ( 0 0 ) ( 349336 289980 ) ;/
s/^\( *- u_tile_[ns]e multiply_tile + FIXED\) ( 199692 /\1 ( 209692 /
