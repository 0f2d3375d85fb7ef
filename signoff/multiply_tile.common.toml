# ============================================================================
# multiply_tile.common.toml : tile sign-off settings of every release and grade
# ============================================================================
# Included by each tile configuration, which sets [vars] grade (the suffix of
# its constraints, empty for 1.x) and src (the root of its RTL,
# benches and models: the frozen sources, or the patched copy of 1.1).

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/multiply_tile$grade.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/multiply_tile$grade.shift.sdc"]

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
