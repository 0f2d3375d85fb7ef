# ============================================================================
# segment_engine.common.toml : top sign-off settings of every release and grade
# ============================================================================
# Included by each top configuration, which sets [vars] grade (the suffix of
# its functional constraints, empty for 1.x), src (the root of its RTL,
# benches and models), tile_build and tile_views (the tile's layout and the
# views its flow writes) and tile_report (the tile's own sign-off report).

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/segment_engine$grade.func.sdc"]

# Scan shift runs at 100 MHz in every grade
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
