# CLOCK
create_clock -name clk -period 888.8 [get_ports clk]
set_propagated_clock [get_clocks clk]

# TEST CONTROLS
set_case_analysis 0 [get_ports scan_en]

# OCV DERATES
# The model's setup and hold checks carry the block's derates already, and its clock-to-output arcs take them where
# the model is instantiated, so both sides are timed with the block's own.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORTS
# Every port counts from the clock edge at clk, with no uncertainty, so a slack reads as a constraint or a delay.
set_input_delay 0 -clock clk [all_inputs -no_clocks]
set_output_delay 0 -clock clk [all_outputs]
set_load 5 [all_outputs]
