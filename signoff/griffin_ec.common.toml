# Griffin-EC top level, sign-off settings that both revisions share

# Scan ports in functional mode, where the locked limits give them no budget
# Only the first and last flop of a chain meet these ports here, so the outside keeps 50 ps and the top's wire the
# rest of what the partitions leave. Chain 23 keeps 40% of the configuration clock (1.6 ns).
[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.05]
output_ns = [0.0, 0.05]

# SRAM models that write plainly and give X after a cycle without a read

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["sim/fakeram_32x46.sv"]

# Hardened partitions
[[macro]]
name = "ec_lane"
lef = "build/ec_lane/ec_lane.lef"
gds = "build/ec_lane/final.gds"
lib = { slow = "build/ec_lane/ec_lane_slow.lib", typical = "build/ec_lane/ec_lane_typical.lib", fast = "build/ec_lane/ec_lane_fast.lib" }

[[macro]]
name = "ec_estimator"
lef = "build/ec_estimator/ec_estimator.lef"
gds = "build/ec_estimator/final.gds"
lib = { slow = "build/ec_estimator/ec_estimator_slow.lib", typical = "build/ec_estimator/ec_estimator_typical.lib", fast = "build/ec_estimator/ec_estimator_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after a first placement, and the RTL ties the top's own scan outputs low"

# Configuration handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_config.u_port.request", "u_config.u_bus.acknowledge"]
to = ["u_config.u_bus.u_request_sync.meta", "u_config.u_acknowledge_sync.meta"]
reason = "the request and its acknowledge each cross through a two-flop synchronizer (u_request_sync, u_acknowledge_sync)"

[[crossing]]
scheme = "qualified"
from = ["u_config.u_port.request_write", "u_config.u_port.request_addr", "u_config.u_port.request_wdata", "u_config.u_bus.response_status", "u_config.u_bus.response_rdata"]
reason = "request fields and response words are held until the far side has seen the synchronized request or acknowledge"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
to = ["u_resets.u_core_in_core.*", "u_resets.u_cfg_in_core.*", "u_resets.u_cfg_in_cfg.*", "u_resets.u_core_in_cfg.*", "u_strip.u_output_reset.*"]
modes = ["func"]
reason = "each reset is asserted at the port and released through its own synchronizer in both domains, and the strip's own synchronizer drops fe_res_valid at once"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "scan insertion may put a mux ahead of the synchronizers' reset pins, so shift keeps no functional reset structure, and the scan shift simulation covers it"

[power]
workload = "test=workload"

# correlator count within the range the architects accept
[[goal]]
figure = "bench_correlators"
min = 2
max = 6

# RLS update interval of the tracked chains while another chain acquires, against the same 4,096 cycles
[[goal]]
figure = "bench_rls_acq_cycles"
max = 4096
