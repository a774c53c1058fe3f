read_db build/drr_top/4_cts.odb
source flow/top/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/drr_top.func.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
if {[file exists tools/top_place.tcl]} {
    source tools/top_place.tcl
}
set reports build/drr_top/reports
file mkdir $reports

# SLAB KEEP-OUTS
# The slab's abstract leaves gaps in its obstructions up to M6, and a top wire laid in one shorted to a slab net in
# the GDS. Every layer up to M6 is blocked over each slab but for 0.5 um along its edges, where its pins lie.
set block [ord::get_db_block]
set inset [ord::microns_to_dbu 0.5]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "drr_slab"} continue
    set box [$inst getBBox]
    foreach layer {M1 M2 M3 M4 M5 M6} {
        odb::dbObstruction_create $block [[$block getTech] findLayer $layer] [expr {[$box xMin] + $inset}] \
            [expr {[$box yMin] + $inset}] [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]
    }
}

# GLOBAL ROUTE
# M1 carries the cell pins and rails, and M8 and M9 carry only power. No signal layer runs east to west over a slab, so
# the ray and scan buses turn up in the end corridors.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 $::env(ROUTE_ADJUSTMENT)
global_route -congestion_report_file $reports/congestion.rpt

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
source flow/top/port_reference.tcl
read_port_sdc func
# Slew and capacitance keep a margin for the step from global routes to extracted wires.
repair_design -slew_margin 15 -cap_margin 10
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
# Hold repair alone may take the hold-delay cells, which are slower than a buffer of their area.
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(HOLD_CELLS)
# The scan enable is held constant in every mode, and the layout tool gives the cells behind a constant no output slew,
# where sign-off's timer still measures it (top-signoff-5). Its tree is checked for slew with scan_en free. The
# constraints are not read again here: a second read measures the port budgets' reference arrival 34 ps late (seen at
# global route of top-route-10), and hold in shift equals hold in func, since the scan inputs are timed in every mode.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 15 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
global_connect
global_route -start_incremental
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt

# JUDGE BEFORE DETAILED ROUTE
# The global router stops on overflow that it cannot clear, and detailed routing starts only with setup within
# ROUTE_SLACK_FLOOR of met at SS.
estimate_parasitics -global_routing
set setup [get_property [lindex [find_timing_paths -path_delay max -corner SS] 0] slack]
set hold [get_property [lindex [find_timing_paths -path_delay min -corner FF] 0] slack]
puts [format "global route: setup slack %.1f ps at SS, hold slack %.1f ps at FF" $setup $hold]
write_db build/drr_top/5_1_grt.odb
if {$setup < -$::env(ROUTE_SLACK_FLOOR)} {
    error "setup misses by [expr {-$setup}] ps at global route"
}

# DETAILED ROUTE AND ANTENNAS
# The technology LEF has no antenna rules and the kit no diode cell, so antennas are only checked.
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_antennas

write_db build/drr_top/5_2_detailed.odb
