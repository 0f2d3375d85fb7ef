# ============================================================================
# multiply_tile_1200.toml : sign-off of the tile of the 1.2 GHz speed grade
# ============================================================================
# The function of release 1.1, from the patched copy that make writes into
# build/eco/src, implemented again at 833 ps with spare cells.

include = ["signoff/multiply_tile_1200.limits.toml", "signoff/multiply_tile.common.toml"]
design  = "eco/multiply_tile.json"

[vars]
grade = "_1200"
src   = "build/eco/src"

[files]
synth = "build/multiply_tile_1200/synth/synth.v"
def   = "build/multiply_tile_1200/6_final.def"
gds   = "build/multiply_tile_1200/6_final.gds"

# ---------------------------------------------------------------- power
# The workload runs the bench at the grade's period
[power]
workload = "test=workload +period_ns=0.833"

# ---------------------------------------------------------------- port budgets
# The grade's own budgets, one set for all four placements, rebudgeted from
# its flat timing (run 012): the worst placement's delay outside the tile
# plus 50 ps, and its hold-side figure less 20 ps. The first entry that
# matches a port binds, so the named ones stand before "*".
[[timing.port]]
name      = "dispatch_valid"             # buffered wire at u_tile_nw
modes     = ["func"]
input_ns  = [0.0, 0.52]
output_ns = [0.0, 0.52]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "dispatch_*"                 # header and data in, credit and idle out
modes     = ["func"]
input_ns  = [0.0, 0.26]
output_ns = [-0.07, 0.11]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "result_valid"               # captured by the collector's clock gate
modes     = ["func"]
input_ns  = [0.0, 0.43]
output_ns = [0.0, 0.43]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "result_credit"
modes     = ["func"]
input_ns  = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "result_*"                   # data, slot, quarter and last, held past the top's later clock
modes     = ["func"]
input_ns  = [0.0, 0.08]
output_ns = [-0.08, 0.08]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "rst_n"
modes     = ["func"]
input_ns  = [0.0, 0.27]
output_ns = [0.0, 0.27]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "scan_in*"                   # chains joined to registers away from the tile
modes     = ["func"]
input_ns  = [0.0, 0.23]
output_ns = [0.0, 0.23]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
input_ns  = [0.0, 0.53]
output_ns = [0.0, 0.53]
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
output_ns = [-0.07, 2.5]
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
# The grade's abstract and timing views, as committed by
# make multiply_tile-views-commit GRADE=1200, against those just built
[[rebuilt]]
committed = "views/multiply_tile_1200/multiply_tile.lef"
built     = "build/multiply_tile_1200/views/multiply_tile.lef"

[[rebuilt]]
committed = "views/multiply_tile_1200/multiply_tile_SS.lib"
built     = "build/multiply_tile_1200/views/multiply_tile_SS.lib"

[[rebuilt]]
committed = "views/multiply_tile_1200/multiply_tile_TT.lib"
built     = "build/multiply_tile_1200/views/multiply_tile_TT.lib"

[[rebuilt]]
committed = "views/multiply_tile_1200/multiply_tile_FF.lib"
built     = "build/multiply_tile_1200/views/multiply_tile_FF.lib"
