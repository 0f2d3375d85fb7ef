# ============================================================================
# multiply_tile.toml : sign-off configuration of the hardened partition
# ============================================================================

include = ["signoff/multiply_tile.limits.toml", "signoff/multiply_tile.common.toml", "signoff/multiply_tile.budgets.toml"]
design  = "designs/multiply_tile.json"

[vars]
grade = ""
src   = "."

[files]
synth = "build/multiply_tile/synth/synth.v"
def   = "build/multiply_tile/6_final.def"
gds   = "build/multiply_tile/6_final.gds"

# ---------------------------------------------------------------- committed views
# The abstract and timing views that the top and chip integration read, as
# committed by make multiply_tile-views-commit, against those just built
[[rebuilt]]
committed = "views/multiply_tile/multiply_tile.lef"
built     = "build/multiply_tile/views/multiply_tile.lef"

[[rebuilt]]
committed = "views/multiply_tile/multiply_tile_SS.lib"
built     = "build/multiply_tile/views/multiply_tile_SS.lib"

[[rebuilt]]
committed = "views/multiply_tile/multiply_tile_TT.lib"
built     = "build/multiply_tile/views/multiply_tile_TT.lib"

[[rebuilt]]
committed = "views/multiply_tile/multiply_tile_FF.lib"
built     = "build/multiply_tile/views/multiply_tile_FF.lib"
