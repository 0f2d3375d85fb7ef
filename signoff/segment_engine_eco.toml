# ============================================================================
# segment_engine_eco.toml : sign-off of release 1.1 at the top level
# ============================================================================
# The released top with the ECO's tile (signoff/multiply_tile_eco.toml) in
# its four placements. The design, its bench and its model are the patched
# copy that make writes into build/eco/src. Everything else, the locked
# limits, modes, supply bumps and port budgets included, is that of 1.0.

include = "signoff/segment_engine.limits.toml"
name    = "segment_engine-eco"
design  = "eco/segment_engine.json"
patience = 3

# The ECO's build folder of the top, and the abstract and timing views of
# the ECO's tile
[vars]
build      = "build/segment_engine_eco"
tile_views = "build/multiply_tile_eco/views"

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

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/segment_engine.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/segment_engine.shift.sdc"]

# ---------------------------------------------------------------- power
# Supply enters at one bump a rail every 40 um on the M9 mesh: VDD at
# (20 + 40i, 20 + 40j) um and VSS at (40 + 40i, 40 + 40j) um, each on a strap
# of its own net. The notch has no bumps.
[power]
sources.VDD = [
  ["M9", 20.0, 20.0], ["M9", 20.0, 60.0], ["M9", 20.0, 100.0], ["M9", 20.0, 140.0],
  ["M9", 20.0, 180.0], ["M9", 20.0, 220.0], ["M9", 20.0, 260.0], ["M9", 20.0, 300.0],
  ["M9", 20.0, 340.0], ["M9", 20.0, 380.0], ["M9", 20.0, 420.0], ["M9", 60.0, 20.0],
  ["M9", 60.0, 60.0], ["M9", 60.0, 100.0], ["M9", 60.0, 140.0], ["M9", 60.0, 180.0],
  ["M9", 60.0, 220.0], ["M9", 60.0, 260.0], ["M9", 60.0, 300.0], ["M9", 60.0, 340.0],
  ["M9", 60.0, 380.0], ["M9", 60.0, 420.0], ["M9", 100.0, 20.0], ["M9", 100.0, 60.0],
  ["M9", 100.0, 100.0], ["M9", 100.0, 140.0], ["M9", 100.0, 180.0], ["M9", 100.0, 220.0],
  ["M9", 100.0, 260.0], ["M9", 100.0, 300.0], ["M9", 100.0, 340.0], ["M9", 100.0, 380.0],
  ["M9", 100.0, 420.0], ["M9", 140.0, 20.0], ["M9", 140.0, 60.0], ["M9", 140.0, 100.0],
  ["M9", 140.0, 140.0], ["M9", 140.0, 180.0], ["M9", 140.0, 220.0], ["M9", 140.0, 260.0],
  ["M9", 140.0, 300.0], ["M9", 140.0, 340.0], ["M9", 140.0, 380.0], ["M9", 140.0, 420.0],
  ["M9", 180.0, 20.0], ["M9", 180.0, 60.0], ["M9", 180.0, 100.0], ["M9", 180.0, 140.0],
  ["M9", 180.0, 180.0], ["M9", 180.0, 220.0], ["M9", 180.0, 260.0], ["M9", 180.0, 300.0],
  ["M9", 180.0, 340.0], ["M9", 180.0, 380.0], ["M9", 180.0, 420.0], ["M9", 220.0, 20.0],
  ["M9", 220.0, 60.0], ["M9", 220.0, 100.0], ["M9", 220.0, 140.0], ["M9", 220.0, 180.0],
  ["M9", 220.0, 220.0], ["M9", 220.0, 260.0], ["M9", 260.0, 20.0], ["M9", 260.0, 60.0],
  ["M9", 260.0, 100.0], ["M9", 260.0, 140.0], ["M9", 260.0, 180.0], ["M9", 260.0, 220.0],
  ["M9", 260.0, 260.0], ["M9", 300.0, 20.0], ["M9", 300.0, 60.0], ["M9", 300.0, 100.0],
  ["M9", 300.0, 140.0], ["M9", 300.0, 180.0], ["M9", 300.0, 220.0], ["M9", 300.0, 260.0],
  ["M9", 340.0, 20.0], ["M9", 340.0, 60.0], ["M9", 340.0, 100.0], ["M9", 340.0, 140.0],
  ["M9", 340.0, 180.0], ["M9", 340.0, 220.0], ["M9", 340.0, 260.0],
]
sources.VSS = [
  ["M9", 40.0, 40.0], ["M9", 40.0, 80.0], ["M9", 40.0, 120.0], ["M9", 40.0, 160.0],
  ["M9", 40.0, 200.0], ["M9", 40.0, 240.0], ["M9", 40.0, 280.0], ["M9", 40.0, 320.0],
  ["M9", 40.0, 360.0], ["M9", 40.0, 400.0], ["M9", 40.0, 440.0], ["M9", 80.0, 40.0],
  ["M9", 80.0, 80.0], ["M9", 80.0, 120.0], ["M9", 80.0, 160.0], ["M9", 80.0, 200.0],
  ["M9", 80.0, 240.0], ["M9", 80.0, 280.0], ["M9", 80.0, 320.0], ["M9", 80.0, 360.0],
  ["M9", 80.0, 400.0], ["M9", 80.0, 440.0], ["M9", 120.0, 40.0], ["M9", 120.0, 80.0],
  ["M9", 120.0, 120.0], ["M9", 120.0, 160.0], ["M9", 120.0, 200.0], ["M9", 120.0, 240.0],
  ["M9", 120.0, 280.0], ["M9", 120.0, 320.0], ["M9", 120.0, 360.0], ["M9", 120.0, 400.0],
  ["M9", 120.0, 440.0], ["M9", 160.0, 40.0], ["M9", 160.0, 80.0], ["M9", 160.0, 120.0],
  ["M9", 160.0, 160.0], ["M9", 160.0, 200.0], ["M9", 160.0, 240.0], ["M9", 160.0, 280.0],
  ["M9", 160.0, 320.0], ["M9", 160.0, 360.0], ["M9", 160.0, 400.0], ["M9", 160.0, 440.0],
  ["M9", 200.0, 40.0], ["M9", 200.0, 80.0], ["M9", 200.0, 120.0], ["M9", 200.0, 160.0],
  ["M9", 200.0, 200.0], ["M9", 200.0, 240.0], ["M9", 200.0, 280.0], ["M9", 200.0, 320.0],
  ["M9", 200.0, 360.0], ["M9", 200.0, 400.0], ["M9", 200.0, 440.0], ["M9", 240.0, 40.0],
  ["M9", 240.0, 80.0], ["M9", 240.0, 120.0], ["M9", 240.0, 160.0], ["M9", 240.0, 200.0],
  ["M9", 240.0, 240.0], ["M9", 240.0, 280.0], ["M9", 280.0, 40.0], ["M9", 280.0, 80.0],
  ["M9", 280.0, 120.0], ["M9", 280.0, 160.0], ["M9", 280.0, 200.0], ["M9", 280.0, 240.0],
  ["M9", 280.0, 280.0], ["M9", 320.0, 40.0], ["M9", 320.0, 80.0], ["M9", 320.0, 120.0],
  ["M9", 320.0, 160.0], ["M9", 320.0, 200.0], ["M9", 320.0, 240.0], ["M9", 320.0, 280.0],
]

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeram_256x128"
model = ["build/eco/src/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["build/eco/src/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["build/eco/src/models/fakeram7_128x64.sv"]

[[macro]]
name = "multiply_tile"
lef  = "$tile_views/multiply_tile.lef"
gds  = "build/multiply_tile_eco/6_final.gds"
report = "build/signoff/multiply_tile-eco/report.json"
lib  = { slow = "$tile_views/multiply_tile_SS.lib", typical = "$tile_views/multiply_tile_TT.lib", fast = "$tile_views/multiply_tile_FF.lib" }

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, "u_tile_*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement into eight chains, each through the top's flops and two chains of one tile; the RTL ties the tiles' scan inputs low, which the chains now drive"
