# ============================================================================
# multiply_tile.toml : sign-off configuration of the hardened partition
# ============================================================================

include = "signoff/multiply_tile.limits.toml"
design  = "designs/multiply_tile.json"

[files]
synth = "build/multiply_tile/synth/synth.v"
def   = "build/multiply_tile/6_final.def"
gds   = "build/multiply_tile/6_final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/multiply_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/multiply_tile.shift.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# The bench runs the tile where it stands, inside the top, so the top's bin-store macro needs its model
[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]
