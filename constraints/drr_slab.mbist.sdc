# CLOCK
create_clock -name clk -period 888.8 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# TEST CONTROLS
# MBIST runs at speed with scan off. bist_active stays free, so both settings of the bank-register select are timed.
set_case_analysis 0 [get_ports scan_en]

# INTERFACES
set input_late 450
set input_early -40
set output_late 480
set output_early 0
source constraints/drr_slab.common.sdc

# SCAN OUTPUTS
# The lockup latch before each scan_out launches on the falling edge, and the next slab's first scan flop captures on
# the following rising edge. Setup to these ports is left out here and hold stays. With scan_en held at 0 nothing
# reads scan_out: the slab's equivalence check against its RTL (make slab-equiv), which leaves scan_in unread,
# proves that no slab output but scan_out and no register depends on scan_in.
set_false_path -setup -to [get_ports {scan_out[*]}]
