read_db build/drr_top/final.odb
source flow/top/corners.tcl
set ::clock_tree_built 1
set mode $::env(MODE)
read_sdc constraints/drr_top.$mode.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef build/drr_top/final.$mode.spef
foreach corner {SS TT FF} {
    read_spef -corner $corner build/drr_top/final.$mode.spef
}
source flow/top/port_reference.tcl
read_port_sdc $mode

# SLACK PER CORNER
set reports build/drr_top/reports
set summary [open $reports/$mode.routed.rpt w]
foreach corner {SS TT FF} {
    set setup [get_property [lindex [find_timing_paths -path_delay max -corner $corner] 0] slack]
    set hold [get_property [lindex [find_timing_paths -path_delay min -corner $corner] 0] slack]
    puts $summary [format "%-6s %-3s setup %8.1f ps  hold %8.1f ps" $mode $corner $setup $hold]
}
puts $summary "hold buffers [llength [get_cells -quiet hold*]]"
set area 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}
puts $summary [format "cell area %.1f um2" [expr {$area / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}]]
close $summary
report_tns -digits 1 >> $reports/$mode.routed.rpt
report_check_types -max_slew -max_capacitance -violators >> $reports/$mode.routed.rpt
report_clock_skew -digits 1 >> $reports/$mode.routed.rpt

# PATHS
report_checks -path_delay max -corner SS -group_path_count 100 -endpoint_path_count 1 -format end > $reports/$mode.routed_setup_ends.rpt
report_checks -path_delay max -corner SS -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/$mode.routed_setup_paths.rpt
report_checks -path_delay min -corner FF -group_path_count 5 -digits 1 > $reports/$mode.routed_hold_paths.rpt

# SLAB BOUNDARY
# Rays cross from slab to slab, and the spine talks to each slab at its south pins. Each is timed here by the slab's
# model alone.
set boundary [open $reports/$mode.boundary.rpt w]
set slab_pins [get_pins -of_objects [get_cells -filter "ref_name == drr_slab" *]]
proc slab_pins_of {pins direction pattern} {
    get_pins -quiet [lmap pin $pins {
        if {[get_property $pin direction] ne $direction || ![string match $pattern [get_full_name $pin]]} continue
        set pin
    }]
}
set ray_outputs [slab_pins_of $slab_pins output */ray_out*]
set ray_inputs [slab_pins_of $slab_pins input */ray_in*]
set inputs [get_pins -quiet [lmap pin [slab_pins_of $slab_pins input *] {
    if {[string match */clk [get_full_name $pin]]} continue
    set pin
}]]
set outputs [slab_pins_of $slab_pins output *]
set registers [all_registers -data_pins]
foreach {name options} [list "slab to slab (rays)" [list -from $ray_outputs -to $ray_inputs] \
        "top to slab" [list -to $inputs] "slab to top" [list -from $outputs -to $registers]] {
    foreach {kind corner} {max SS min FF min TT} {
        set path [lindex [find_timing_paths -path_delay $kind -corner $corner {*}$options] 0]
        if {$path eq ""} continue
        puts $boundary [format "%-20s %s %-3s %8.1f ps  %s -> %s" $name $kind $corner [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
close $boundary
source flow/top/electrical.tcl
