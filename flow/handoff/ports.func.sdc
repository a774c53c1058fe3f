# CLOCK
create_clock -name clk -period 888.8 [get_ports clk]

# TEST CONTROLS
set_case_analysis 0 [get_ports scan_en]

source flow/handoff/ports.common.sdc
