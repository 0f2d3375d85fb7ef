# ============================================================================
# multiply_tile_eco.toml : sign-off of release 1.1, the ECO on the released tile
# ============================================================================
# The tile of release 1.0 with the saturating result (interface
# specification, section 4), made by flow/multiply_tile/eco.tcl on the
# released routed database. The design, its bench and its model are the
# patched copy that make writes into build/eco/src. Everything else, the
# locked limits, modes and port budgets included, is that of release 1.0.

include = ["signoff/multiply_tile.limits.toml", "signoff/multiply_tile.common.toml", "signoff/multiply_tile.budgets.toml"]
name    = "multiply_tile-eco"
design  = "eco/multiply_tile.json"

[vars]
grade = ""
src   = "build/eco/src"

[files]
synth = "build/multiply_tile_eco/synth/synth.v"
def   = "build/multiply_tile_eco/6_final.def"
gds   = "build/multiply_tile_eco/6_final.gds"

# ---------------------------------------------------------------- frozen
# The released routed tile is the start, read from its DEF (the sign-off
# reads no database of the router). Ports, pin shapes and order, the
# outline, the clock tree and the place of every released cell are kept.
# The edit adds twelve gates and no register, and replaces no cell. The
# fill under the new gates, which the placement check does not count as
# cells, is the only part of the released layout that is taken out.
[frozen]
start = "build/multiply_tile/6_final.def"
keep  = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# Targets of the frozen figures, derived from the netlist edit in the run
# record of the ECO: twelve gates added, none removed, moved or resized;
# the nets routed again are the twelve new gates' outputs and the eighteen
# nets that gain or lose a pin (fifteen D nets of out_value, stage_valid[3]
# and the two bits of d_kind)
[[goal]]
figure = "cells_added"
max    = 12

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
max    = 30

# ---------------------------------------------------------------- committed views
# The ECO's abstract and timing views, as committed by
# make multiply_tile-eco-views-commit, against those just built
[[rebuilt]]
committed = "views/multiply_tile_eco/multiply_tile.lef"
built     = "build/multiply_tile_eco/views/multiply_tile.lef"

[[rebuilt]]
committed = "views/multiply_tile_eco/multiply_tile_SS.lib"
built     = "build/multiply_tile_eco/views/multiply_tile_SS.lib"

[[rebuilt]]
committed = "views/multiply_tile_eco/multiply_tile_TT.lib"
built     = "build/multiply_tile_eco/views/multiply_tile_TT.lib"

[[rebuilt]]
committed = "views/multiply_tile_eco/multiply_tile_FF.lib"
built     = "build/multiply_tile_eco/views/multiply_tile_FF.lib"
