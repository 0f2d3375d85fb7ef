# ============================================================================
# segment_engine.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/segment_engine.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/segment_engine/synth/synth.v"
def   = "build/segment_engine/6_final.def"
gds   = "build/segment_engine/6_final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/segment_engine.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/segment_engine.shift.sdc"]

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
lef  = "build/multiply_tile/views/multiply_tile.lef"
gds  = "build/multiply_tile/6_final.gds"
lib  = { slow = "build/multiply_tile/views/multiply_tile_SS.lib", typical = "build/multiply_tile/views/multiply_tile_TT.lib", fast = "build/multiply_tile/views/multiply_tile_FF.lib" }

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement into eight chains, each through the top's flops and two chains of one tile"
