# OCV DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so its cells get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# WEST INTERFACE
set west_inputs [get_ports {ray_in_valid ray_in_data[*] scan_in[*]}]
set_input_delay {*}$outside -max $input_late $west_inputs
set_input_delay {*}$outside -min $input_early $west_inputs

# EAST INTERFACE
set east_outputs [get_ports {ray_out_valid ray_out_data[*] scan_out[*]}]
set_output_delay {*}$outside -max $output_late $east_outputs
set_output_delay {*}$outside -min $output_early $east_outputs

# SOUTH INTERFACE
set south_inputs [get_ports {rst_n ld_valid ld_addr[*] ld_data[*] cfg_valid cfg_addr[*] cfg_data[*] bist_active bist_valid bist_write bist_macro[*] bist_addr[*] bist_data bist_clear scan_en}]
set_input_delay {*}$outside -max $input_late $south_inputs
set_input_delay {*}$outside -min $input_early $south_inputs
set_output_delay {*}$outside -max $output_late [get_ports {bist_fail[*]}]
set_output_delay {*}$outside -min $output_early [get_ports {bist_fail[*]}]
