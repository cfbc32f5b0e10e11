# Griffin-EC top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 22000                      # twice the top's own planned 11,000 cells

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% static drop

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 4.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.01725                # 983.04 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 4.0                    # 250 MHz, asynchronous to clk_core
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.120]

# front-end buses, 40% of the core period
[[timing.port]]
name = ["fe_ref_*", "fe_rx_*", "fe_res_*"]
modes = ["func"]
input_ns = [0.0, 0.407]
output_ns = [0.0, 0.407]

# configuration stream
[[timing.port]]
name = ["cfg_in_*", "cfg_out_*"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

# tester timing in scan shift, 40% of the shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# every port in every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# figures from the top-level testbench
[[goal]]
figure = "bench_latency_cycles"
max = 12

[[goal]]
figure = "bench_rls_interval_cycles"
max = 4096

[[goal]]
figure = "corr_cycles_x_correlators"
value = "bench_corr_pass_cycles * bench_correlators"
max = 529531                       # 524,288 within 1%

# the frozen outline that the specification's utilization gives: 457.920 x 267.840 um, 1.71:1, long edge south
[[goal]]
figure = "die_area_um2"
max = 122649.3
