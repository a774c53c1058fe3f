# drr_slab: one four-slice slab of the CT brick, hardened once and placed NUM_SLABS times.
kind = "block"
kit = "asap7"
cells = 24000                      # twice the estimate of 12,000 placed cells, corrected at RTL freeze

[limits]
ir_drop_pct = 0.5                  # the slab's share of 2.5% per rail; the top holds the other 2.0%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.8888                 # 1.125 GHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.025]

[[goal]]
figure = "bench_max_slab_latency_cycles"
max = 18

[[goal]]
figure = "bench_cycles_per_segment"
max = 4.0

# Outline at RTL freeze: 155.142 x 155.520 um at 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 24128
