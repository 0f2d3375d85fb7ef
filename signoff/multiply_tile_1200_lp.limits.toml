# multiply_tile_1200_lp: the tile of the 1.2 GHz engine with its power recovered, a drop-in for multiply_tile_1200 at its four placements
kind = "block"
kit = "asap7"
cells = 54000                  # ceiling: twice the planned 27,000 cells

[limits]
ir_drop_pct = 1.0              # the tile's share of the 3% for each rail; the top takes 2%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Power on the sustained workload of the bench at the grade's period, with
# the SRAM power of the specification at 1.067 GHz scaled with the clock to 1.2 GHz
[power]
mode = "func"
workload = "test=workload +period_ns=0.833"
macro_mw.fakeram_256x64 = 2.82
macro_mw.fakeram7_128x64 = 1.69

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

[[goal]]
figure = "power_mw"            # at least 5% below the 68.1 mW of multiply_tile_1200 on the same workload
max = 64.5

[[goal]]
figure = "setup_slack_ns"      # the power is not paid for with the timing margin: at least 10 ps kept
min = 0.010

[[goal]]
figure = "die_area_um2"        # the outline of multiply_tile_1200 at 52% partition utilization (51 to 53%), so the tile drops into its placements
min = 19100
max = 19850
