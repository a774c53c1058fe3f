source constraints/drr_top.func.sdc

# SCAN FLOP ALLOWANCE
# Synthesis maps plain flops, and the floorplan swaps them for scan flops, whose setup and clock-to-output cost about
# 40 ps more on every register path. Synthesis therefore aims 40 ps short of the clock.
set_clock_uncertainty -setup 65 [get_clocks clk]

# RTL SCAN PATH
# The RTL joins slab 7's scan outputs straight to the scan_out ports. The layout puts the top's own flops between them,
# so this path never exists and synthesis spends nothing on it.
set_false_path -to [get_ports scan_out*]
