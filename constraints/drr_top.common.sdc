# OCV DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view alone, so its instances get twice the derate. They stand in this design only when the slabs
# are read as netlists, in flat timing.
set typical_only [get_cells -quiet -hierarchical -filter "ref_name == fakeram_256x64" *]
if {[llength $typical_only]} {
    set_timing_derate -early 0.90 -cell_delay $typical_only
    set_timing_derate -late 1.10 -cell_delay $typical_only
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# WEST INTERFACE
set west_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast scan_in[*]}]
set_input_delay {*}$outside -max $west_budget $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max $west_budget [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# EAST INTERFACE
set east_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast scan_out[*]}]
set_output_delay {*}$outside -max $east_budget $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs
set_input_delay {*}$outside -max $east_budget [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]

# SOUTH EDGE
set south_inputs [get_ports {rst_n scan_en}]
set_input_delay {*}$outside -max $south_budget $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
