# ============================================================================
# segment_engine_1200_rect.toml : sign-off of the release 3.0 top
# ============================================================================
# The function of release 2.1 at 833 ps in a rectangular outline, around
# four placements of the released tile of the 1.2 GHz grade.

include  = ["signoff/segment_engine_1200_rect.limits.toml", "signoff/segment_engine.common.toml",
            "signoff/segment_engine_rect.feeds.toml"]
name     = "segment_engine_1200_rect"
design   = "eco/2.1/segment_engine.json"
patience = 3

# The outline's build folder of the top, and the grade's tile
[vars]
grade       = "_1200"
src         = "build/eco-2.1/src"
build       = "build/segment_engine_1200_rect"
tile_build  = "build/multiply_tile_1200"
tile_views  = "build/multiply_tile_1200/views"
tile_report = "build/signoff/multiply_tile_1200/report.json"

[files]
synth = "$build/synth/synth.v"
def   = "$build/6_final.def"
gds   = "$build/6_final.gds"

# ---------------------------------------------------------------- power
# The workload runs the bench at the grade's period. The feed points of the
# outline stand in signoff/segment_engine_rect.feeds.toml.
[power]
workload = "test=workload +period_ns=0.833"
