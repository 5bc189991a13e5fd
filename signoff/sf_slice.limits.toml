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

# Outline at 1.5:1 and 56% utilization: the 11,709 um2 of cells and macros of the routed slice
# (run sl-so1) need a 20,909 um2 core, 177.1 x 118.1 um, and with 1.08 um margins a 179.3 x 120.2 um die
[[goal]]
figure = "die_area_um2"
max = 21550
