set_propagated_clock [get_clocks clk]

# OCV DERATES
# The model's setup and hold checks carry the block's derates already, and its clock-to-output arcs take them where
# the model is instantiated, so both sides are timed with the block's own.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view alone, so its cells get twice the derate, as in the slab's own constraints. Only the
# slab's netlist has them.
set typical_only [get_lib_cells -quiet */fakeram_256x64]
if {[llength $typical_only]} {
    set_timing_derate -early 0.90 -cell_delay $typical_only
    set_timing_derate -late 1.10 -cell_delay $typical_only
}

# PORTS
# Every port counts from the clock edge at clk, with no uncertainty, so a slack reads as a constraint or a delay.
set_input_delay 0 -clock clk [all_inputs -no_clocks]
set_output_delay 0 -clock clk [all_outputs]
set_load 5 [all_outputs]
