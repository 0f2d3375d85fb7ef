# ============================================================================
# multiply_tile.common.toml : tile sign-off settings of every release and grade
# ============================================================================
# Included by each tile configuration, which sets [vars] grade (the suffix of
# its functional constraints, empty for 1.x) and src (the root of its RTL,
# benches and models: the frozen sources, or the patched copy of 1.1).

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/multiply_tile$grade.func.sdc"]

# Scan shift runs at 100 MHz in every grade
[[mode]]
name = "shift"
sdc  = ["constraints/multiply_tile.shift.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeram_256x64"
model = ["$src/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["$src/models/fakeram7_128x64.sv"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# The bench runs the tile where it stands, inside the top, so the top's bin-store macro needs its model
[[macro]]
name  = "fakeram_256x128"
model = ["$src/models/fakeram_256x128.sv"]

# ---------------------------------------------------------------- port budgets in shift
# Scan shift has the same constraints in every grade. Hold does not depend
# on the period, so shift keeps the output min budgets of func.
[[timing.port]]
name      = "dispatch_*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [-0.04, 2.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "result_valid"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "result_*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [-0.08, 2.5]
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
files    = ["$src/tb/multiply_tile_tb.sv"]
plusargs = ["+test=batches", "+test=reset"]
