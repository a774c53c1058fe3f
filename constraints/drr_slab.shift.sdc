# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# TEST CONTROLS
# scan_en is not held in this mode but timed as an input against its budget. A tester sets it for the shift cycles and
# clears it for the capture cycle, both at this clock, so every scan flop's scan and functional inputs, and every
# clock gate's enable and test enable, are checked for setup and hold at this period. Freeing it adds 2,716 endpoints
# to the 6,689 timed with it held: the SE pins of 2,674 scan flops and the test enables of 42 clock gates.

# INTERFACES
set input_late 2500
set input_early 0
set output_late 2500
set output_early 0
source constraints/drr_slab.common.sdc

# SCAN ENABLE
# The top takes scan_en at its own pin by 2,500 ps and its tree needs up to about 650 ps at SS to reach the far slabs,
# so the slab's pin gets 4,000 ps. The earliest change stays at the mean clock arrival, as for every input.
set_input_delay {*}$outside -max 4000 [get_ports scan_en]
