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

# SLACK PER CORNER
set reports build/drr_top/reports
set summary [open $reports/$mode.routed.rpt w]
foreach corner {SS TT FF} {
    set setup [get_property [lindex [find_timing_paths -path_delay max -corner $corner] 0] slack]
    set hold [get_property [lindex [find_timing_paths -path_delay min -corner $corner] 0] slack]
    puts $summary [format "%-6s %-3s setup %8.1f ps  hold %8.1f ps" $mode $corner $setup $hold]
}
puts $summary "hold buffers [llength [get_cells -quiet hold*]]"
close $summary
report_tns -digits 1 >> $reports/$mode.routed.rpt
report_check_types -max_slew -max_capacitance -violators >> $reports/$mode.routed.rpt
report_clock_skew -digits 1 >> $reports/$mode.routed.rpt

# PATHS
report_checks -path_delay max -corner SS -group_path_count 100 -endpoint_path_count 1 -format end > $reports/$mode.routed_setup_ends.rpt
report_checks -path_delay max -corner SS -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/$mode.routed_setup_paths.rpt
report_checks -path_delay min -corner FF -group_path_count 5 -digits 1 > $reports/$mode.routed_hold_paths.rpt
