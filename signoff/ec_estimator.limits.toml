# Griffin-EC estimator partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 38000                      # twice the planned 19,000 cells

[limits]
ir_drop_pct = 1.0                  # the estimator's share of the 3% static drop

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram_32x46 = 0.5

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

# the frozen outline that the specification's utilization gives: 62.208 x 226.800 um at 52% utilization
[[goal]]
figure = "die_area_um2"
max = 14108.8
