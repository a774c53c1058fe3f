# CLOCK
create_clock -name clk -period 888.8 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# TEST CONTROLS
# Scan is off in functional operation: every flop takes its functional input and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# mbist_active stays free, so its own paths and both settings of the selects it drives are timed at this period.

# INTERFACES
set west_budget 400
set east_budget 355
set south_budget 400
source constraints/drr_top.common.sdc
