# CLOCK
create_clock -name clk -period 888.8 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# TEST CONTROLS
# Scan is off in functional operation, so every flop takes its functional input and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# mbist_active stays free, so its own paths and both settings of the selects it drives are timed at this period.

# SCAN HAND-OVERS
# Each slab's chain ends in a negative-level lockup latch, so the next slab's scan input would get half a cycle, and
# its check does not depend on scan_en. The hand-over is timed in shift alone, because the equivalence check of the
# placed slab against its RTL, which leaves scan_in unread, proves with scan_en held at 0 that no slab output but
# scan_out depends on scan_in.
set_false_path -setup -to [get_pins g_slab*/scan_in*]

# INTERFACES
set west_budget 400
set east_budget 355
set south_budget 400
source constraints/drr_top.common.sdc
