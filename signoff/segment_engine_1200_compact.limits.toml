# segment_engine_1200_compact: the power revision's engine in a smaller rectangle, around four placements of multiply_tile_1200_lp
kind = "block"
kit = "asap7"
cells = 28000                  # ceiling: twice the planned 14,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% for each rail; each tile takes 1%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Power on the sustained workload of the bench at the grade's period, with
# the SRAM power of the specification at 1.067 GHz scaled with the clock to
# 1.2 GHz; each tile counts at its own run's power
[power]
mode = "func"
workload = "test=workload +period_ns=0.833"
macro_mw.fakeram_256x128 = 4.5

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833              # 1.2 GHz, the LPDDR5X-9600 CK rate
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

# Port budgets, outside the block, from the mean clock arrival: those of the grade
[[timing.port]]
name = "seg_in_*"              # segment stream and its ready: adjacent gather engine, 40% of the period
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "res_out_*"             # results and their ready: across the die, 50% of the period
modes = ["func"]
input_ns = [0.0, 0.418]
output_ns = [0.0, 0.418]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"                     # reset, scan and any other port in functional mode
modes = ["func"]
input_ns = [0.0, 0.418]
output_ns = [0.0, 0.418]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"                     # every port during scan shift
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Sustained throughput: cycles per batch row, scaled to 8 array columns, against 512 cycles
[[goal]]
figure = "batch_row_cycles_ratio"
value = "bench_cycles_per_batch_row * bench_array_columns / 4096"
max = 1.05

[[goal]]
figure = "power_mw"            # the area is not paid for with power: within 2.3% of the 195.6 mW of segment_engine_1200_lp on the same workload, tiles included
max = 200.0

[[goal]]
figure = "setup_slack_ns"      # nor with the timing margin: at least 10 ps kept
min = 0.010

[[goal]]
figure = "die_area_um2"        # at least 9% below the 109,988 um2 of segment_engine_1200_lp: two columns of two tiles and a spine of at most about 65 um with 10 um channels
max = 100000
