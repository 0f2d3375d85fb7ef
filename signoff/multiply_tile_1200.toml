# ============================================================================
# multiply_tile_1200.toml : sign-off of the tile of the 1.2 GHz speed grade
# ============================================================================
# The function of release 1.1, from the patched copy that make writes into
# build/eco/src, implemented again at 833 ps with spare cells.

include = ["signoff/multiply_tile_1200.limits.toml", "signoff/multiply_tile.common.toml",
           "signoff/multiply_tile_1200.budgets.toml"]
design  = "eco/multiply_tile.json"

[vars]
grade = "_1200"
src   = "build/eco/src"

[files]
synth = "build/multiply_tile_1200/synth/synth.v"
def   = "build/multiply_tile_1200/6_final.def"
gds   = "build/multiply_tile_1200/6_final.gds"

# ---------------------------------------------------------------- power
# The workload runs the bench at the grade's period
[power]
workload = "test=workload +period_ns=0.833"

# ---------------------------------------------------------------- committed views
# The grade's abstract and timing views, as committed by
# make multiply_tile-views-commit GRADE=1200, against those just built
[[rebuilt]]
committed = "views/multiply_tile_1200/multiply_tile.lef"
built     = "build/multiply_tile_1200/views/multiply_tile.lef"

[[rebuilt]]
committed = "views/multiply_tile_1200/multiply_tile_SS.lib"
built     = "build/multiply_tile_1200/views/multiply_tile_SS.lib"

[[rebuilt]]
committed = "views/multiply_tile_1200/multiply_tile_TT.lib"
built     = "build/multiply_tile_1200/views/multiply_tile_TT.lib"

[[rebuilt]]
committed = "views/multiply_tile_1200/multiply_tile_FF.lib"
built     = "build/multiply_tile_1200/views/multiply_tile_FF.lib"
