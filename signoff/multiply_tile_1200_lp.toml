# ============================================================================
# multiply_tile_1200_lp.toml : sign-off of the tile of release 4.0
# ============================================================================
# The tile of the 1.2 GHz grade with its power recovered: the function of
# release 1.1 with the SRAM clock gates of 4.0, from the patched copy that
# make writes into build/eco-4.0/src, built with the settings of
# flow/multiply_tile/power_lp.tcl and flow/power_lp.mk. It drops into
# the four placements of release 3.0 with the grade's one constraint set.
# The workload of the power check is the locked limits' own.

include = ["signoff/multiply_tile_1200_lp.limits.toml", "signoff/multiply_tile.common.toml",
           "signoff/multiply_tile_1200.budgets.toml"]
design  = "eco/4.0/multiply_tile.json"

[vars]
grade = "_1200"
src   = "build/eco-4.0/src"
build = "build/multiply_tile_1200_lp"

[files]
synth = "$build/synth/synth.v"
def   = "$build/6_final.def"
gds   = "$build/6_final.gds"

# ---------------------------------------------------------------- committed views
# The abstract and timing views of release 4.0's tile, as committed by
# make multiply_tile-views-commit GRADE=1200 POWER=lp, against those just built
[[rebuilt]]
committed = "views/multiply_tile_1200_lp/multiply_tile.lef"
built     = "$build/views/multiply_tile.lef"

[[rebuilt]]
committed = "views/multiply_tile_1200_lp/multiply_tile_SS.lib"
built     = "$build/views/multiply_tile_SS.lib"

[[rebuilt]]
committed = "views/multiply_tile_1200_lp/multiply_tile_TT.lib"
built     = "$build/views/multiply_tile_TT.lib"

[[rebuilt]]
committed = "views/multiply_tile_1200_lp/multiply_tile_FF.lib"
built     = "$build/views/multiply_tile_FF.lib"
