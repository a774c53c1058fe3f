# CLOCK
create_clock -name clk -period 10000 [get_ports clk]

# TEST CONTROLS
# scan_en stays free, so its own setup and hold are timed.

source flow/handoff/ports.common.sdc
