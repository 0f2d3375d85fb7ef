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

# ---------------------------------------------------------------- port budgets
# The project's own budgets, one set for all four placements: the top drives every tile input from a
# register beside the tile and captures every output in one
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ---------------------------------------------------------------- structure
[[allow]]
what   = "constant_output"
names  = ["result_data[15]", "result_data[31]", "result_data[47]", "result_data[63]"]
reason = "results are rectified and scaled by the magnitude of the scale, so the sign bit of every BF16 lane is always 0"

# ---------------------------------------------------------------- tile bench
[[extra_bench]]
top      = "multiply_tile_tb"
files    = ["tb/multiply_tile_tb.sv"]
plusargs = ["+test=batches", "+test=reset"]
