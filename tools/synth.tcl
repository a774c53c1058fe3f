set_thread_count $::env(THREADS)

# LIBRARIES
# The standard cells come first, so their picoseconds and femtofarads set the units of the run.
foreach library $::env(LIB_FILES) {
    read_liberty $library
}
foreach library $::env(MACRO_LIBS) {
    read_liberty $library
}
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
set_dont_use $::env(DONT_USE_CELLS)

# SOURCES
read_rtl -top $::env(DESIGN_TOP) {*}$::env(RTL_FILES)

# REGISTERS
# Every register of the RTL keeps its own cell and polarity, so the layout's checks can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# BUILD
synthesize -stages $::env(SYNTH_DIR)/stages
report_results
report_cell_usage > $::env(SYNTH_DIR)/cells.rpt
report_design_area
write_netlist $::env(SYNTH_DIR)/$::env(DESIGN_TOP).v
