# Write-ahead buffer top level: limits of the specification
kind = "block"
kit = "asap7"
cells = 20000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Scan shift ports and all other ports in shift mode
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Functional budgets: host inputs 40%, read response and media outputs 45%.
# This entry binds in func only, since shift is matched above. It names no
# mode so that a later change can tighten a port group ahead of it.
[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Sustained workload, addresses spread over the banks
[[goal]]
figure = "bench_write_rate_pct"
min = 95

[[goal]]
figure = "bench_drain_rate_pct"
min = 95

[[goal]]
figure = "bench_lookup_rate_pct"
min = 95

[[goal]]
figure = "bench_lookup_latency_max"
max = 8

# The same workload with nearly every read on a line that is still buffered
[[goal]]
figure = "bench_hits_write_rate_pct"
min = 95

[[goal]]
figure = "bench_hits_drain_rate_pct"
min = 95

[[goal]]
figure = "bench_hits_lookup_rate_pct"
min = 95

# The same workload with every read on one of the four redo lines written last
[[goal]]
figure = "bench_newest_write_rate_pct"
min = 95

[[goal]]
figure = "bench_newest_drain_rate_pct"
min = 95

[[goal]]
figure = "bench_newest_lookup_rate_pct"
min = 95

# Outline at RTL freeze: 637.96 x 289.98 um die (2.2:1), from the partitions at 53% utilization and 12 um channels
[[goal]]
figure = "die_area_um2"
max = 185000
