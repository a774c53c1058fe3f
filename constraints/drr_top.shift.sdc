# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# TEST CONTROLS
# scan_en is not held in this mode but timed as an input against its budget. A tester sets it for the shift cycles and
# clears it for the capture cycle, both at this clock, so every scan flop's scan and functional inputs, and every
# clock gate's enable and test enable, are checked for setup and hold at this period. Freeing it adds 7,879 endpoints
# to the 17,598 timed with it held: the SE pins of 7,788 scan flops, the test enables of 83 clock gates and the
# scan_en pins of the eight slabs.

# INTERFACES
set west_budget 2500
set east_budget 2500
set south_budget 2500
source constraints/drr_top.common.sdc
