# multiply_tile_1200: the hardened partition of the 1.2 GHz speed grade, placed four times in segment_engine_1200
kind = "block"
kit = "asap7"
cells = 54000                  # ceiling: twice the planned 27,000 cells

[limits]
ir_drop_pct = 1.0              # the tile's share of the 3% for each rail; the top takes 2%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power of the specification at 1.067 GHz, scaled with the clock to 1.2 GHz
[power.macro_mw]
fakeram_256x64 = 2.82
fakeram7_128x64 = 1.69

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
figure = "die_area_um2"        # outline at 52% partition utilization (51 to 53%): the grade's synthesized cells after taps and scan flops, and SRAMs, over the core
min = 19100
max = 19850
