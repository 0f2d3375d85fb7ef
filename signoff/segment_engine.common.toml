# ============================================================================
# segment_engine.common.toml : top sign-off settings of every release and grade
# ============================================================================
# Included by each top configuration, which sets [vars] grade (the suffix of
# its functional constraints, empty for 1.x), src (the root of its RTL,
# benches and models), tile_build and tile_views (the tile's layout and the
# views its flow writes) and tile_report (the tile's own sign-off report).
# The supply feed points depend on the outline, so each outline names its
# own: signoff/segment_engine.feeds.toml for the L-shaped outline of 1.0 to
# 2.1, and the rectangular outline's in its own configuration.

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/segment_engine$grade.func.sdc"]

# Scan shift runs at 100 MHz in every grade
[[mode]]
name = "shift"
sdc  = ["constraints/segment_engine.shift.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeram_256x128"
model = ["$src/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["$src/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["$src/models/fakeram7_128x64.sv"]

[[macro]]
name = "multiply_tile"
lef  = "$tile_views/multiply_tile.lef"
gds  = "$tile_build/6_final.gds"
report = "$tile_report"
lib  = { slow = "$tile_views/multiply_tile_SS.lib", typical = "$tile_views/multiply_tile_TT.lib", fast = "$tile_views/multiply_tile_FF.lib" }

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, "u_tile_*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement into eight chains, each through the top's flops and two chains of one tile; the RTL ties the tiles' scan inputs low, which the chains now drive"
