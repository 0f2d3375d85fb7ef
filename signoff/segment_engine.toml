# ============================================================================
# segment_engine.toml : sign-off configuration of the top level
# ============================================================================

include  = ["signoff/segment_engine.limits.toml", "signoff/segment_engine.common.toml",
            "signoff/segment_engine.feeds.toml"]
design   = "design.json"
patience = 3

# The top's build folder, and the tile's layout, views and sign-off report
[vars]
grade       = ""
src         = "."
build       = "build/segment_engine"
tile_build  = "build/multiply_tile"
tile_views  = "build/multiply_tile/views"
tile_report = "build/signoff/multiply_tile/report.json"

[files]
synth = "$build/synth/synth.v"
def   = "$build/6_final.def"
gds   = "$build/6_final.gds"
