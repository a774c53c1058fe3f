# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# TEST CONTROLS
# Shift moves every flop's scan input into it and holds every clock gate open.
set_case_analysis 1 [get_ports scan_en]

# INTERFACES
set west_budget 2500
set east_budget 2500
set south_budget 2500
source constraints/drr_top.common.sdc
