# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# TEST CONTROLS
# Shift moves every flop's scan input into it and holds every clock gate open.
set_case_analysis 1 [get_ports scan_en]

# INTERFACES
set input_late 2500
set input_early 0
set output_late 2500
set output_early 0
source constraints/drr_slab.common.sdc
