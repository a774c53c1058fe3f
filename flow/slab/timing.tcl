source flow/slab/open.tcl
source flow/slab/checks.tcl
check_constraints
estimate_parasitics -placement

set report $::env(STAGE_DIR)/timing_$::env(MODE)_$corner
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report.setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.limits.rpt
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "timing %s %s: setup slack %.1f ps, TNS %.1f ps, hold slack %.1f ps" $::env(MODE) $corner \
    [sta::time_sta_ui $setup] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui $hold]]
