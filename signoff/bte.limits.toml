# Ferberite-BTE sign-off limits, from the specification
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.5

[timing]
max_delay_ns = 1.0

# Clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.100]

[[timing.clock]]
name = "steer_clk"
modes = ["func"]
period_ns = 3.2
uncertainty_ns = [0.010, 0.100]

[[timing.clock]]
name = "scan_clk"
period_ns = 10.0
uncertainty_ns = [0.010, 0.100]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.010, 0.100]

# Functional ports
[[timing.port]]
name = "beam_*"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "demod_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "steer_*"
modes = ["func"]
output_ns = [0.0, 1.4]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 1.8]

# Test ports and scan shift
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_64x64 = 1.5, fakeram7_128x64 = 1.5, fakeram7_256x32 = 1.5 }

# Throughput and pointing latency, from the workload run
[[goal]]
figure = "bench_triples_per_cycle"
min = 1.0

[[goal]]
figure = "bench_update_interval_cycles"
max = 1024

[[goal]]
figure = "bench_pointing_latency_ns"
max = 40.0

# Outline fixed at RTL freeze: 52% utilisation of the frozen netlist on a
# 5:1 strip gives a die of 436.320 by 89.370 um
[[goal]]
figure = "die_area_um2"
max = 38994.0
