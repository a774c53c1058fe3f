# ONE CORNER
# Each corner is written in a session of its own, since with several loaded the fast view takes the slow corner's
# clock-to-output and hides hold at the top.
set corner $::env(CORNER)
foreach library [concat $::env(${corner}_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $library
}
read_db $::env(STAGE_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# PARASITICS AND CONSTRAINTS
# The constraints have no driving cell, which the model would count into every arc. They are read after extraction,
# and the parasitics once more after them, so the output loads are timed right.
set spef $::env(STAGE_DIR)/$::env(DESIGN_TOP)_$corner.spef
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
source flow/slab/strict_sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
read_spef $spef

# CLOCK INSERTION DELAY
set latency [mean_clock_arrival clk]
set macro_arrival 0.0
set macro_pins [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x64"] -filter "name == clk"]
foreach pin $macro_pins {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
    set macro_arrival [expr {$macro_arrival + ($early + $late) / 2 / [llength $macro_pins]}]
}
puts [format "clock insertion delay %s: %.1f ps, macros %.1f ps ahead" $corner $latency [expr {$latency - $macro_arrival}]]
set file [open $::env(STAGE_DIR)/clock_latency_$corner.txt w]
puts $file [format "%s %.1f" $corner $latency]
close $file

# VIEWS
write_timing_model -library_name $::env(DESIGN_TOP)_$corner $::env(STAGE_DIR)/$::env(DESIGN_TOP)_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $::env(STAGE_DIR)/$::env(DESIGN_TOP).lef
}
