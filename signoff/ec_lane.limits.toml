# Griffin-EC lane partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 48000                      # twice the planned 24,000 cells

[limits]
ir_drop_pct = 1.0                  # the lane's share of the 3% static drop

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_256x32 = 1.5

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.01725                # 983.04 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

# the frozen outline that the specification's utilization gives: 77.760 x 226.800 um at 50% utilization
[[goal]]
figure = "die_area_um2"
max = 17636.0
