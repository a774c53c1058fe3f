# drr_top_eco1: the top after its first functional ECO, held to the same limits as drr_top.
kind = "block"
kit = "asap7"
cells = 44000                      # twice the estimate of 22,000 synthesized top cells, corrected at RTL freeze

[limits]
ir_drop_pct = 2.0                  # the top's share of 2.5% per rail; each slab holds the other 0.5%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

# West interface and the synchronous reset
[[timing.port]]
name = ["s_axis_*", "scan_in*", "rst_n"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# East interface
[[timing.port]]
name = ["m_axis_*", "scan_out*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# Every port during scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Drivers and loads in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_cycles_per_segment"
max = 4.0

[[goal]]
figure = "bench_max_result_latency_cycles"
max = 160

[[goal]]
figure = "bench_max_brick_load_cycles"
max = 8192

[[goal]]
figure = "bench_max_mbist_cycles"
max = 12000

# Outline at RTL freeze: eight slabs, seven 10 um channels, two 10 um end corridors and the spine, 1,331.136 x 188.630 um
[[goal]]
figure = "die_area_um2"
max = 251093
