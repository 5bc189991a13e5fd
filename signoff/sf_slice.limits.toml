# sf_slice: limits from the ANORTHITE-SF specification (one hardened slice)
kind = "block"
kit = "asap7"
cells = 48000                  # twice the slice's estimate of 24,000

# Clocks: setup uncertainty is 3% of the period, hold uncertainty 8 ps
[[timing.clock]]
name = "clk_sf"
modes = ["func", "sf_off"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_sf"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# IR: 3% at 1.25 times the merge-heavy workload; the slice's share is 0.5%, so 0.4% at the workload's own power
[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
