# ============================================================================
# segment_engine_1200.toml : sign-off of the top of the 1.2 GHz speed grade
# ============================================================================
# The function of release 1.1 at 833 ps, around four multiply_tile_1200
# partitions, with spare cells.

include  = ["signoff/segment_engine_1200.limits.toml", "signoff/segment_engine.common.toml",
            "signoff/segment_engine.feeds.toml"]
design   = "eco/segment_engine.json"
patience = 3

# The grade's build folder, and its tile's layout, views and sign-off report
[vars]
grade       = "_1200"
src         = "build/eco/src"
build       = "build/segment_engine_1200"
tile_build  = "build/multiply_tile_1200"
tile_views  = "build/multiply_tile_1200/views"
tile_report = "build/signoff/multiply_tile_1200/report.json"

[files]
synth = "$build/synth/synth.v"
def   = "$build/6_final.def"
gds   = "$build/6_final.gds"

# ---------------------------------------------------------------- power
# The workload runs the bench at the grade's period
[power]
workload = "test=workload +period_ns=0.833"
