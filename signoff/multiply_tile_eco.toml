# ============================================================================
# multiply_tile_eco.toml : sign-off of release 1.1, the ECO on the released tile
# ============================================================================
# The tile of release 1.0 with the saturating result (interface
# specification, section 4), made by flow/multiply_tile/eco.tcl on the
# released routed database. The design, its bench and its model are the
# patched copy that make writes into build/eco/src. Everything else, the
# locked limits, modes and port budgets included, is that of release 1.0.

include = "signoff/multiply_tile.limits.toml"
name    = "multiply_tile-eco"
design  = "eco/multiply_tile.json"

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
model = ["build/eco/src/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["build/eco/src/models/fakeram7_128x64.sv"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# The bench runs the tile where it stands, inside the top, so the top's bin-store macro needs its model
[[macro]]
name  = "fakeram_256x128"
model = ["build/eco/src/models/fakeram_256x128.sv"]

# ---------------------------------------------------------------- port budgets
# The project's own budgets, one set for all four placements, rebudgeted from flat timing (run 005):
# the worst placement's delay outside the tile plus 50 ps, and its hold-side figure less 20 ps.
# The first entry that matches a port binds, so the named ones stand before "*".
[[timing.port]]
name      = "dispatch_valid"             # buffered wire at u_tile_nw
modes     = ["func"]
input_ns  = [0.0, 0.53]
output_ns = [0.0, 0.53]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "dispatch_*"                 # header and data in, credit and idle out
modes     = ["func"]
input_ns  = [0.0, 0.27]
output_ns = [-0.04, 0.16]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "result_valid"               # captured by the collector's clock gate
modes     = ["func"]
input_ns  = [0.0, 0.52]
output_ns = [0.0, 0.52]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "result_credit"
modes     = ["func"]
input_ns  = [0.0, 0.21]
output_ns = [0.0, 0.21]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "result_*"                   # data, slot, quarter and last, held past the top's later clock
modes     = ["func"]
input_ns  = [0.0, 0.16]
output_ns = [-0.08, 0.16]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "rst_n"
modes     = ["func"]
input_ns  = [0.0, 0.21]
output_ns = [0.0, 0.21]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "scan_in*"                   # chains joined to registers away from the tile
modes     = ["func"]
input_ns  = [0.0, 0.39]
output_ns = [0.0, 0.39]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
input_ns  = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"                          # scan_en, held in this mode
modes     = ["func"]
input_ns  = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Hold does not depend on the period, so shift keeps the output min budgets of func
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

# ---------------------------------------------------------------- structure
[[allow]]
what   = "constant_output"
names  = ["result_data[15]", "result_data[31]", "result_data[47]", "result_data[63]"]
reason = "results are rectified and scaled by the magnitude of the scale, so the sign bit of every BF16 lane is always 0"

# ---------------------------------------------------------------- tile bench
[[extra_bench]]
top      = "multiply_tile_tb"
files    = ["build/eco/src/tb/multiply_tile_tb.sv"]
plusargs = ["+test=batches", "+test=reset"]
