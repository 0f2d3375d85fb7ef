# ============================================================================
# segment_engine.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/segment_engine.limits.toml"
design  = "design.json"
patience = 3

# The top's build folder, and the tile's abstract and timing views as the
# tile's flow writes them
[vars]
build      = "build/segment_engine"
tile_views = "build/multiply_tile/views"

[files]
synth = "$build/synth/synth.v"
def   = "$build/6_final.def"
gds   = "$build/6_final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/segment_engine.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/segment_engine.shift.sdc"]

# ---------------------------------------------------------------- power
# Supply enters at bumps on the M9 straps, 40 um apart on each rail, with
# the VSS bumps half a pitch north of the VDD bumps and on the next VSS
# strap east. Each bump is three points 6 um apart along its strap, for the
# width of its pad. The notch and the straps that end at its face have no
# bumps above it.
[power]
sources.VDD = [
  ["M9", 15.0, 14.0], ["M9", 15.0, 20.0], ["M9", 15.0, 26.0],
  ["M9", 15.0, 54.0], ["M9", 15.0, 60.0], ["M9", 15.0, 66.0],
  ["M9", 15.0, 94.0], ["M9", 15.0, 100.0], ["M9", 15.0, 106.0],
  ["M9", 15.0, 134.0], ["M9", 15.0, 140.0], ["M9", 15.0, 146.0],
  ["M9", 15.0, 174.0], ["M9", 15.0, 180.0], ["M9", 15.0, 186.0],
  ["M9", 15.0, 214.0], ["M9", 15.0, 220.0], ["M9", 15.0, 226.0],
  ["M9", 15.0, 254.0], ["M9", 15.0, 260.0], ["M9", 15.0, 266.0],
  ["M9", 15.0, 294.0], ["M9", 15.0, 300.0], ["M9", 15.0, 306.0],
  ["M9", 15.0, 334.0], ["M9", 15.0, 340.0], ["M9", 15.0, 346.0],
  ["M9", 15.0, 374.0], ["M9", 15.0, 380.0], ["M9", 15.0, 386.0],
  ["M9", 15.0, 414.0], ["M9", 15.0, 420.0], ["M9", 15.0, 426.0],
  ["M9", 55.0, 14.0], ["M9", 55.0, 20.0], ["M9", 55.0, 26.0],
  ["M9", 55.0, 54.0], ["M9", 55.0, 60.0], ["M9", 55.0, 66.0],
  ["M9", 55.0, 94.0], ["M9", 55.0, 100.0], ["M9", 55.0, 106.0],
  ["M9", 55.0, 134.0], ["M9", 55.0, 140.0], ["M9", 55.0, 146.0],
  ["M9", 55.0, 174.0], ["M9", 55.0, 180.0], ["M9", 55.0, 186.0],
  ["M9", 55.0, 214.0], ["M9", 55.0, 220.0], ["M9", 55.0, 226.0],
  ["M9", 55.0, 254.0], ["M9", 55.0, 260.0], ["M9", 55.0, 266.0],
  ["M9", 55.0, 294.0], ["M9", 55.0, 300.0], ["M9", 55.0, 306.0],
  ["M9", 55.0, 334.0], ["M9", 55.0, 340.0], ["M9", 55.0, 346.0],
  ["M9", 55.0, 374.0], ["M9", 55.0, 380.0], ["M9", 55.0, 386.0],
  ["M9", 55.0, 414.0], ["M9", 55.0, 420.0], ["M9", 55.0, 426.0],
  ["M9", 95.0, 14.0], ["M9", 95.0, 20.0], ["M9", 95.0, 26.0],
  ["M9", 95.0, 54.0], ["M9", 95.0, 60.0], ["M9", 95.0, 66.0],
  ["M9", 95.0, 94.0], ["M9", 95.0, 100.0], ["M9", 95.0, 106.0],
  ["M9", 95.0, 134.0], ["M9", 95.0, 140.0], ["M9", 95.0, 146.0],
  ["M9", 95.0, 174.0], ["M9", 95.0, 180.0], ["M9", 95.0, 186.0],
  ["M9", 95.0, 214.0], ["M9", 95.0, 220.0], ["M9", 95.0, 226.0],
  ["M9", 95.0, 254.0], ["M9", 95.0, 260.0], ["M9", 95.0, 266.0],
  ["M9", 95.0, 294.0], ["M9", 95.0, 300.0], ["M9", 95.0, 306.0],
  ["M9", 95.0, 334.0], ["M9", 95.0, 340.0], ["M9", 95.0, 346.0],
  ["M9", 95.0, 374.0], ["M9", 95.0, 380.0], ["M9", 95.0, 386.0],
  ["M9", 95.0, 414.0], ["M9", 95.0, 420.0], ["M9", 95.0, 426.0],
  ["M9", 135.0, 14.0], ["M9", 135.0, 20.0], ["M9", 135.0, 26.0],
  ["M9", 135.0, 54.0], ["M9", 135.0, 60.0], ["M9", 135.0, 66.0],
  ["M9", 135.0, 94.0], ["M9", 135.0, 100.0], ["M9", 135.0, 106.0],
  ["M9", 135.0, 134.0], ["M9", 135.0, 140.0], ["M9", 135.0, 146.0],
  ["M9", 135.0, 174.0], ["M9", 135.0, 180.0], ["M9", 135.0, 186.0],
  ["M9", 135.0, 214.0], ["M9", 135.0, 220.0], ["M9", 135.0, 226.0],
  ["M9", 135.0, 254.0], ["M9", 135.0, 260.0], ["M9", 135.0, 266.0],
  ["M9", 135.0, 294.0], ["M9", 135.0, 300.0], ["M9", 135.0, 306.0],
  ["M9", 135.0, 334.0], ["M9", 135.0, 340.0], ["M9", 135.0, 346.0],
  ["M9", 135.0, 374.0], ["M9", 135.0, 380.0], ["M9", 135.0, 386.0],
  ["M9", 135.0, 414.0], ["M9", 135.0, 420.0], ["M9", 135.0, 426.0],
  ["M9", 175.0, 14.0], ["M9", 175.0, 20.0], ["M9", 175.0, 26.0],
  ["M9", 175.0, 54.0], ["M9", 175.0, 60.0], ["M9", 175.0, 66.0],
  ["M9", 175.0, 94.0], ["M9", 175.0, 100.0], ["M9", 175.0, 106.0],
  ["M9", 175.0, 134.0], ["M9", 175.0, 140.0], ["M9", 175.0, 146.0],
  ["M9", 175.0, 174.0], ["M9", 175.0, 180.0], ["M9", 175.0, 186.0],
  ["M9", 175.0, 214.0], ["M9", 175.0, 220.0], ["M9", 175.0, 226.0],
  ["M9", 175.0, 254.0], ["M9", 175.0, 260.0], ["M9", 175.0, 266.0],
  ["M9", 175.0, 294.0], ["M9", 175.0, 300.0], ["M9", 175.0, 306.0],
  ["M9", 175.0, 334.0], ["M9", 175.0, 340.0], ["M9", 175.0, 346.0],
  ["M9", 175.0, 374.0], ["M9", 175.0, 380.0], ["M9", 175.0, 386.0],
  ["M9", 175.0, 414.0], ["M9", 175.0, 420.0], ["M9", 175.0, 426.0],
  ["M9", 215.0, 14.0], ["M9", 215.0, 20.0], ["M9", 215.0, 26.0],
  ["M9", 215.0, 54.0], ["M9", 215.0, 60.0], ["M9", 215.0, 66.0],
  ["M9", 215.0, 94.0], ["M9", 215.0, 100.0], ["M9", 215.0, 106.0],
  ["M9", 215.0, 134.0], ["M9", 215.0, 140.0], ["M9", 215.0, 146.0],
  ["M9", 215.0, 174.0], ["M9", 215.0, 180.0], ["M9", 215.0, 186.0],
  ["M9", 215.0, 214.0], ["M9", 215.0, 220.0], ["M9", 215.0, 226.0],
  ["M9", 215.0, 254.0], ["M9", 215.0, 260.0], ["M9", 215.0, 266.0],
  ["M9", 255.0, 14.0], ["M9", 255.0, 20.0], ["M9", 255.0, 26.0],
  ["M9", 255.0, 54.0], ["M9", 255.0, 60.0], ["M9", 255.0, 66.0],
  ["M9", 255.0, 94.0], ["M9", 255.0, 100.0], ["M9", 255.0, 106.0],
  ["M9", 255.0, 134.0], ["M9", 255.0, 140.0], ["M9", 255.0, 146.0],
  ["M9", 255.0, 174.0], ["M9", 255.0, 180.0], ["M9", 255.0, 186.0],
  ["M9", 255.0, 214.0], ["M9", 255.0, 220.0], ["M9", 255.0, 226.0],
  ["M9", 255.0, 254.0], ["M9", 255.0, 260.0], ["M9", 255.0, 266.0],
  ["M9", 295.0, 14.0], ["M9", 295.0, 20.0], ["M9", 295.0, 26.0],
  ["M9", 295.0, 54.0], ["M9", 295.0, 60.0], ["M9", 295.0, 66.0],
  ["M9", 295.0, 94.0], ["M9", 295.0, 100.0], ["M9", 295.0, 106.0],
  ["M9", 295.0, 134.0], ["M9", 295.0, 140.0], ["M9", 295.0, 146.0],
  ["M9", 295.0, 174.0], ["M9", 295.0, 180.0], ["M9", 295.0, 186.0],
  ["M9", 295.0, 214.0], ["M9", 295.0, 220.0], ["M9", 295.0, 226.0],
  ["M9", 295.0, 254.0], ["M9", 295.0, 260.0], ["M9", 295.0, 266.0],
  ["M9", 335.0, 14.0], ["M9", 335.0, 20.0], ["M9", 335.0, 26.0],
  ["M9", 335.0, 54.0], ["M9", 335.0, 60.0], ["M9", 335.0, 66.0],
  ["M9", 335.0, 94.0], ["M9", 335.0, 100.0], ["M9", 335.0, 106.0],
  ["M9", 335.0, 134.0], ["M9", 335.0, 140.0], ["M9", 335.0, 146.0],
  ["M9", 335.0, 174.0], ["M9", 335.0, 180.0], ["M9", 335.0, 186.0],
  ["M9", 335.0, 214.0], ["M9", 335.0, 220.0], ["M9", 335.0, 226.0],
  ["M9", 335.0, 254.0], ["M9", 335.0, 260.0], ["M9", 335.0, 266.0],
]
sources.VSS = [
  ["M9", 25.0, 34.0], ["M9", 25.0, 40.0], ["M9", 25.0, 46.0],
  ["M9", 25.0, 74.0], ["M9", 25.0, 80.0], ["M9", 25.0, 86.0],
  ["M9", 25.0, 114.0], ["M9", 25.0, 120.0], ["M9", 25.0, 126.0],
  ["M9", 25.0, 154.0], ["M9", 25.0, 160.0], ["M9", 25.0, 166.0],
  ["M9", 25.0, 194.0], ["M9", 25.0, 200.0], ["M9", 25.0, 206.0],
  ["M9", 25.0, 234.0], ["M9", 25.0, 240.0], ["M9", 25.0, 246.0],
  ["M9", 25.0, 274.0], ["M9", 25.0, 280.0], ["M9", 25.0, 286.0],
  ["M9", 25.0, 314.0], ["M9", 25.0, 320.0], ["M9", 25.0, 326.0],
  ["M9", 25.0, 354.0], ["M9", 25.0, 360.0], ["M9", 25.0, 366.0],
  ["M9", 25.0, 394.0], ["M9", 25.0, 400.0], ["M9", 25.0, 406.0],
  ["M9", 65.0, 34.0], ["M9", 65.0, 40.0], ["M9", 65.0, 46.0],
  ["M9", 65.0, 74.0], ["M9", 65.0, 80.0], ["M9", 65.0, 86.0],
  ["M9", 65.0, 114.0], ["M9", 65.0, 120.0], ["M9", 65.0, 126.0],
  ["M9", 65.0, 154.0], ["M9", 65.0, 160.0], ["M9", 65.0, 166.0],
  ["M9", 65.0, 194.0], ["M9", 65.0, 200.0], ["M9", 65.0, 206.0],
  ["M9", 65.0, 234.0], ["M9", 65.0, 240.0], ["M9", 65.0, 246.0],
  ["M9", 65.0, 274.0], ["M9", 65.0, 280.0], ["M9", 65.0, 286.0],
  ["M9", 65.0, 314.0], ["M9", 65.0, 320.0], ["M9", 65.0, 326.0],
  ["M9", 65.0, 354.0], ["M9", 65.0, 360.0], ["M9", 65.0, 366.0],
  ["M9", 65.0, 394.0], ["M9", 65.0, 400.0], ["M9", 65.0, 406.0],
  ["M9", 105.0, 34.0], ["M9", 105.0, 40.0], ["M9", 105.0, 46.0],
  ["M9", 105.0, 74.0], ["M9", 105.0, 80.0], ["M9", 105.0, 86.0],
  ["M9", 105.0, 114.0], ["M9", 105.0, 120.0], ["M9", 105.0, 126.0],
  ["M9", 105.0, 154.0], ["M9", 105.0, 160.0], ["M9", 105.0, 166.0],
  ["M9", 105.0, 194.0], ["M9", 105.0, 200.0], ["M9", 105.0, 206.0],
  ["M9", 105.0, 234.0], ["M9", 105.0, 240.0], ["M9", 105.0, 246.0],
  ["M9", 105.0, 274.0], ["M9", 105.0, 280.0], ["M9", 105.0, 286.0],
  ["M9", 105.0, 314.0], ["M9", 105.0, 320.0], ["M9", 105.0, 326.0],
  ["M9", 105.0, 354.0], ["M9", 105.0, 360.0], ["M9", 105.0, 366.0],
  ["M9", 105.0, 394.0], ["M9", 105.0, 400.0], ["M9", 105.0, 406.0],
  ["M9", 145.0, 34.0], ["M9", 145.0, 40.0], ["M9", 145.0, 46.0],
  ["M9", 145.0, 74.0], ["M9", 145.0, 80.0], ["M9", 145.0, 86.0],
  ["M9", 145.0, 114.0], ["M9", 145.0, 120.0], ["M9", 145.0, 126.0],
  ["M9", 145.0, 154.0], ["M9", 145.0, 160.0], ["M9", 145.0, 166.0],
  ["M9", 145.0, 194.0], ["M9", 145.0, 200.0], ["M9", 145.0, 206.0],
  ["M9", 145.0, 234.0], ["M9", 145.0, 240.0], ["M9", 145.0, 246.0],
  ["M9", 145.0, 274.0], ["M9", 145.0, 280.0], ["M9", 145.0, 286.0],
  ["M9", 145.0, 314.0], ["M9", 145.0, 320.0], ["M9", 145.0, 326.0],
  ["M9", 145.0, 354.0], ["M9", 145.0, 360.0], ["M9", 145.0, 366.0],
  ["M9", 145.0, 394.0], ["M9", 145.0, 400.0], ["M9", 145.0, 406.0],
  ["M9", 185.0, 34.0], ["M9", 185.0, 40.0], ["M9", 185.0, 46.0],
  ["M9", 185.0, 74.0], ["M9", 185.0, 80.0], ["M9", 185.0, 86.0],
  ["M9", 185.0, 114.0], ["M9", 185.0, 120.0], ["M9", 185.0, 126.0],
  ["M9", 185.0, 154.0], ["M9", 185.0, 160.0], ["M9", 185.0, 166.0],
  ["M9", 185.0, 194.0], ["M9", 185.0, 200.0], ["M9", 185.0, 206.0],
  ["M9", 185.0, 234.0], ["M9", 185.0, 240.0], ["M9", 185.0, 246.0],
  ["M9", 185.0, 274.0], ["M9", 185.0, 280.0], ["M9", 185.0, 286.0],
  ["M9", 185.0, 314.0], ["M9", 185.0, 320.0], ["M9", 185.0, 326.0],
  ["M9", 185.0, 354.0], ["M9", 185.0, 360.0], ["M9", 185.0, 366.0],
  ["M9", 185.0, 394.0], ["M9", 185.0, 400.0], ["M9", 185.0, 406.0],
  ["M9", 225.0, 34.0], ["M9", 225.0, 40.0], ["M9", 225.0, 46.0],
  ["M9", 225.0, 74.0], ["M9", 225.0, 80.0], ["M9", 225.0, 86.0],
  ["M9", 225.0, 114.0], ["M9", 225.0, 120.0], ["M9", 225.0, 126.0],
  ["M9", 225.0, 154.0], ["M9", 225.0, 160.0], ["M9", 225.0, 166.0],
  ["M9", 225.0, 194.0], ["M9", 225.0, 200.0], ["M9", 225.0, 206.0],
  ["M9", 225.0, 234.0], ["M9", 225.0, 240.0], ["M9", 225.0, 246.0],
  ["M9", 225.0, 274.0], ["M9", 225.0, 280.0], ["M9", 225.0, 286.0],
  ["M9", 265.0, 34.0], ["M9", 265.0, 40.0], ["M9", 265.0, 46.0],
  ["M9", 265.0, 74.0], ["M9", 265.0, 80.0], ["M9", 265.0, 86.0],
  ["M9", 265.0, 114.0], ["M9", 265.0, 120.0], ["M9", 265.0, 126.0],
  ["M9", 265.0, 154.0], ["M9", 265.0, 160.0], ["M9", 265.0, 166.0],
  ["M9", 265.0, 194.0], ["M9", 265.0, 200.0], ["M9", 265.0, 206.0],
  ["M9", 265.0, 234.0], ["M9", 265.0, 240.0], ["M9", 265.0, 246.0],
  ["M9", 265.0, 274.0], ["M9", 265.0, 280.0], ["M9", 265.0, 286.0],
  ["M9", 305.0, 34.0], ["M9", 305.0, 40.0], ["M9", 305.0, 46.0],
  ["M9", 305.0, 74.0], ["M9", 305.0, 80.0], ["M9", 305.0, 86.0],
  ["M9", 305.0, 114.0], ["M9", 305.0, 120.0], ["M9", 305.0, 126.0],
  ["M9", 305.0, 154.0], ["M9", 305.0, 160.0], ["M9", 305.0, 166.0],
  ["M9", 305.0, 194.0], ["M9", 305.0, 200.0], ["M9", 305.0, 206.0],
  ["M9", 305.0, 234.0], ["M9", 305.0, 240.0], ["M9", 305.0, 246.0],
  ["M9", 305.0, 274.0], ["M9", 305.0, 280.0], ["M9", 305.0, 286.0],
  ["M9", 345.0, 34.0], ["M9", 345.0, 40.0], ["M9", 345.0, 46.0],
  ["M9", 345.0, 74.0], ["M9", 345.0, 80.0], ["M9", 345.0, 86.0],
  ["M9", 345.0, 114.0], ["M9", 345.0, 120.0], ["M9", 345.0, 126.0],
  ["M9", 345.0, 154.0], ["M9", 345.0, 160.0], ["M9", 345.0, 166.0],
  ["M9", 345.0, 194.0], ["M9", 345.0, 200.0], ["M9", 345.0, 206.0],
  ["M9", 345.0, 234.0], ["M9", 345.0, 240.0], ["M9", 345.0, 246.0],
  ["M9", 345.0, 274.0], ["M9", 345.0, 280.0], ["M9", 345.0, 286.0],
]

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "multiply_tile"
lef  = "$tile_views/multiply_tile.lef"
gds  = "build/multiply_tile/6_final.gds"
lib  = { slow = "$tile_views/multiply_tile_SS.lib", typical = "$tile_views/multiply_tile_TT.lib", fast = "$tile_views/multiply_tile_FF.lib" }

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, "u_tile_*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement into eight chains, each through the top's flops and two chains of one tile; the RTL ties the tiles' scan inputs low, which the chains now drive"
