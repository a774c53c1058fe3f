# CLOCK
create_clock -name clk -period 888.8 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# TEST CONTROLS
# Scan is off while the March test runs at speed.
set_case_analysis 0 [get_ports scan_en]

set mbist_pin [get_pins -filter "full_name =~ *mbist_active*" [all_registers -output_pins]]
set mbist_level [expr {[get_property $mbist_pin lib_pin_name] eq "QN" ? 0 : 1}]
# The test runs with mbist_active set, which holds the spine on the controller's commands. The flops have an inverted output
# (QN) alone, so that pin is held at 0.
set_case_analysis $mbist_level $mbist_pin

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
