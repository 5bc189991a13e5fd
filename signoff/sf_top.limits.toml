# sf_top: limits from the ANORTHITE-SF specification (top level, without the slices' own cells)
kind = "block"
kit = "asap7"
cells = 32000                  # twice the top's estimate of 16,000

[timing]
max_delay_ns = 1.0             # longest bound on a crossing between hclk and clk_sf or an asynchronous input

# Clocks: setup uncertainty is 3% of the period, hold uncertainty 8 ps
[[timing.clock]]
name = "clk_sf"
modes = ["func", "sf_off"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func", "sf_off"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Port budgets by interface
[[timing.port]]
name = "fab*"
modes = ["func", "sf_off"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "bi_*"
modes = ["func", "sf_off"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["func", "sf_off"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "pwr_*"
modes = ["func", "sf_off"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Clocks, resets and scan ports in the functional modes
[[timing.port]]
name = "*"
modes = ["func", "sf_off"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# IR: 3% at 1.25 times the merge-heavy workload; the top's share is 2.5%, so 2.0% at the workload's own power
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Four snoop lookups per cycle sustained
[[goal]]
figure = "bench_lookups_per_cycle"
min = 3.96

# Lookup to response without contention
[[goal]]
figure = "bench_lookup_latency_cycles"
max = 12
