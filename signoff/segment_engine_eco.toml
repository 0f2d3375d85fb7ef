# ============================================================================
# segment_engine_eco.toml : sign-off of release 1.1 at the top level
# ============================================================================
# The released top with the ECO's tile (signoff/multiply_tile_eco.toml) in
# its four placements. The design, its bench and its model are the patched
# copy that make writes into build/eco/src. Everything else, the locked
# limits, modes, supply bumps and port budgets included, is that of 1.0.

include  = ["signoff/segment_engine.limits.toml", "signoff/segment_engine.common.toml",
            "signoff/segment_engine.feeds.toml"]
name     = "segment_engine-eco"
design   = "eco/segment_engine.json"
patience = 3

# The ECO's build folder of the top, and the abstract and timing views of
# the ECO's tile
[vars]
grade       = ""
src         = "build/eco/src"
build       = "build/segment_engine_eco"
tile_build  = "build/multiply_tile_eco"
tile_views  = "build/multiply_tile_eco/views"
tile_report = "build/signoff/multiply_tile-eco/report.json"

[files]
synth = "build/segment_engine/synth/synth.v"   # the top's RTL is that of 1.0, the tile a black box
def   = "$build/6_final.def"
gds   = "$build/6_final.gds"

# ---------------------------------------------------------------- frozen
# The ECO's tile calls for no repair at the top (flow/segment_engine/eco.tcl),
# so the released top is kept whole and only the tile inside the assembled
# GDS is the ECO's. The sign-off takes no start that equals the final layout,
# which the ECO's DEF does, so the frozen table starts from the released
# netlist: ports, every cell and connection, the clock tree and the logic.
# That the ECO's DEF and netlist are the released files, placement, fill and
# wires included, is the project's check top_as_released (flow/eco.mk).
[frozen]
start = "build/segment_engine/6_final.v"
keep  = ["ports", "netlist", "clock_tree", "logic"]

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0
