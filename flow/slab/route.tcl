# CORNERS
define_corners SS TT FF
foreach corner {SS TT FF} {
    foreach library [concat $::env(${corner}_LIBS) $::env(MACRO_LIBS)] {
        read_liberty -corner $corner $library
    }
}
read_db $::env(STAGE_IN)
source flow/slab/strict_sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
source flow/slab/checks.tcl

# GLOBAL ROUTE
# M1 carries the cell pins and rails, so signals route from M2 up to M6, the top layer of the slab.
set_routing_layers -signal M2-M6 -clock M2-M6
set_global_routing_layer_adjustment M2-M6 $::env(ROUTE_ADJUSTMENT)
set report $::env(STAGE_DIR)/$::env(DESIGN_TOP)
global_route -congestion_report_file $report.congestion.rpt

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
unset_case_analysis [get_ports scan_en]
read_sdc constraints/$::env(DESIGN_TOP).shift.sdc
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
read_sdc $::env(STAGE_SDC)
detailed_placement
check_placement -verbose
global_connect
global_route -start_incremental
global_route -end_incremental -congestion_report_file $report.congestion_repaired.rpt

# JUDGE BEFORE DETAILED ROUTE
# The global router stops on any overflow that it cannot clear. Detailed routing starts only with setup within
# ROUTE_SLACK_FLOOR of met.
estimate_parasitics -global_routing
set setup [get_property [lindex [find_timing_paths -path_delay max -corner SS] 0] slack]
set hold [get_property [lindex [find_timing_paths -path_delay min -corner FF] 0] slack]
puts [format "global route: setup slack %.1f ps at SS, hold slack %.1f ps at FF" $setup $hold]
write_db $::env(STAGE_DIR)/$::env(DESIGN_TOP)_global.odb
if {$setup < -$::env(ROUTE_SLACK_FLOOR)} { error "setup misses by [expr {-$setup}] ps at global route" }

# DETAILED ROUTE AND ANTENNAS
# The technology LEF has no antenna rules and the kit no diode cell, so antennas are only checked.
detailed_route -output_drc $report.drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1
check_antennas

write_db $::env(STAGE_DIR)/$::env(DESIGN_TOP).odb
write_def $::env(STAGE_DIR)/$::env(DESIGN_TOP).def
