read_db build/drr_top/3_place.odb
source flow/top/timing_views.tcl
set mode $::env(MODE)
read_sdc constraints/drr_top.$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# SLACK
set reports build/drr_top/reports
file mkdir $reports
report_worst_slack -max -digits 1 > $reports/$mode.summary.rpt
report_tns -digits 1 >> $reports/$mode.summary.rpt
report_worst_slack -min -digits 1 >> $reports/$mode.summary.rpt
report_check_types -max_slew -max_capacitance -violators >> $reports/$mode.summary.rpt

# PATHS
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end > $reports/$mode.setup_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/$mode.setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/$mode.hold_paths.rpt
