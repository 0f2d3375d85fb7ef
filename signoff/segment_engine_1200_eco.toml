# ============================================================================
# segment_engine_1200_eco.toml : sign-off of the release 2.1 top
# ============================================================================
# Release 2.0 at 833 ps with the error cause of release 2.1, an ECO on spare
# cells of the released top. The design, its bench and its model are the
# patched copy that make writes into build/eco-2.1/src. The tiles are those
# of the 1.2 GHz grade.

include  = ["signoff/segment_engine_1200.limits.toml", "signoff/segment_engine.common.toml",
            "signoff/segment_engine.feeds.toml"]
name     = "segment_engine_1200-eco"
design   = "eco/2.1/segment_engine.json"
patience = 3

# The ECO's build folder of the top, and the grade's tile
[vars]
grade       = "_1200"
src         = "build/eco-2.1/src"
build       = "build/segment_engine_1200_eco"
tile_build  = "build/multiply_tile_1200"
tile_views  = "build/multiply_tile_1200/views"
tile_report = "build/signoff/multiply_tile_1200/report.json"

# ---------------------------------------------------------------- power
# The workload runs the bench at the grade's period
[power]
workload = "test=workload +period_ns=0.833"

[files]
synth = "$build/synth/synth.v"   # the RTL of 2.1, synthesized as the top of 2.0 was
def   = "$build/6_final.def"
gds   = "$build/6_final.gds"

# ---------------------------------------------------------------- frozen
# The released top of 2.0 is the start. A metal-only change keeps the
# ports and their pins, the outline, every cell in its place with fill and
# taps, and the clock tree with its sinks.
[frozen]
start = "build/segment_engine_1200/6_final.def"
keep  = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]

# No cell changes. The nets that the edit routes again are its 27 new nets
# (two behind spare repeaters), the nets that its gates, flops and repeaters
# read or drive, the four nets that leave a changed pin and the tie nets of
# the spares that it takes
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 66
