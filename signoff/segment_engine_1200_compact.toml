# ============================================================================
# segment_engine_1200_compact.toml : sign-off of the release 5.0 top
# ============================================================================
# The engine of release 4.0 at 833 ps in the compact rectangle, around four
# placements of the tile of 4.0, whose whole sign-off run is the levels
# input. The workload of the power check is the locked limits' own; each
# tile counts at its own run's power.

include  = ["signoff/segment_engine_1200_compact.limits.toml", "signoff/segment_engine.common.toml",
            "signoff/segment_engine_compact.feeds.toml"]
name     = "segment_engine_1200_compact"
design   = "eco/4.0/segment_engine.json"
patience = 3

# The top's build folder, and the tile of 4.0
[vars]
grade       = "_1200"
src         = "build/eco-4.0/src"
build       = "build/segment_engine_1200_compact"
tile_build  = "build/multiply_tile_1200_lp"
tile_views  = "build/multiply_tile_1200_lp/views"
tile_report = "build/signoff/multiply_tile_1200_lp/report.json"

[files]
synth = "$build/synth/synth.v"
def   = "$build/6_final.def"
gds   = "$build/6_final.gds"
