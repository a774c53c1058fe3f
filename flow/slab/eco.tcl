# CORNERS AND PARASITICS
define_corners SS TT FF
foreach corner {SS TT FF} {
    foreach library [concat $::env(${corner}_LIBS) $::env(MACRO_LIBS)] {
        read_liberty -corner $corner $library
    }
}
read_db $::env(STAGE_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source flow/slab/checks.tcl
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
source flow/slab/strict_sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)

proc report_slack {label} {
    foreach corner {SS FF} {
        set setup [get_property [lindex [find_timing_paths -path_delay max -corner $corner] 0] slack]
        set hold [get_property [lindex [find_timing_paths -path_delay min -corner $corner] 0] slack]
        puts [format "eco %s %s: setup slack %.1f ps, hold slack %.1f ps" $label $corner $setup $hold]
    }
}
report_slack before

# REPAIR
# Only new and resized cells may move: every standing cell is locked around the legalization.
remove_fillers
set block [ord::get_db_block]
set standing {}
foreach inst [$block getInsts] {
    dict set standing [$inst getName] [$inst getMaster]
}
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
unset_case_analysis [get_ports scan_en]
read_sdc constraints/$::env(DESIGN_TOP).shift.sdc
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
read_sdc $::env(STAGE_SDC)

set touched {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $standing $name] && [dict get $standing $name] eq [$inst getMaster]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
puts "eco: [dict size $touched] nets touched"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_connect

# ROUTE
# The touched nets lose their wires, so the router connects the new and resized cells afresh.
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $::env(STAGE_DIR)/$::env(DESIGN_TOP).drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 \
    -verbose 1
check_antennas

write_db $::env(STAGE_DIR)/$::env(DESIGN_TOP)_routed.odb

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_slack after
