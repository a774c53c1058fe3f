source constraints/drr_top.func.sdc

# SCAN FLOP ALLOWANCE
# Synthesis maps plain flops, and the floorplan swaps them for scan flops, whose setup and clock-to-output cost about
# 40 ps more on every register path. Synthesis therefore aims 40 ps short of the clock.
set_clock_uncertainty -setup 65 [get_clocks clk]
