read_db $::env(ECO_START_DB)
source flow/top/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/drr_top.func.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
if {[file exists tools/top_place.tcl]} {
    source tools/top_place.tcl
}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 $::env(ROUTE_ADJUSTMENT)
set block [ord::get_db_block]
set reports $::env(ECO_BUILD)/reports
file mkdir $reports
set started [clock seconds]
source flow/eco/hold_wires.tcl

# Port budgets count from sign-off's reference registers, as in the frozen top's routed stages. The constraints that
# this writes go to the ECO's own folder.
source flow/top/port_reference.tcl
proc read_port_sdc {mode} [string map [list build/drr_top/sdc $::env(ECO_BUILD)/sdc] [info body read_port_sdc]]

set start_insts {}
foreach inst [$block getInsts] {
    dict set start_insts [$inst getName] 1
}
proc new_cells {} {
    global block start_insts
    set new {}
    foreach inst [$block getInsts] {
        if {![dict exists $start_insts [$inst getName]]} { dict set new [$inst getName] 1 }
    }
    return $new
}

# HELD NETS
# The clock trunk, its roots and pads, the slab pin chains and every net longer than 40 um (the spine's and the
# corridors' buses) keep their wires, whatever the ECO needs.
set held_names [held_net_names $block $::env(HELD_LENGTH)]
puts "eco: [dict size $held_names] nets always held"

# PATCH, PLACE, SCAN
global_route -start_incremental
source flow/eco/apply.tcl
source flow/eco/place.tcl
source flow/eco/scan.tcl
global_connect
global_route -end_incremental

# DONT-TOUCH START CELLS
# Repair may size and buffer only the new logic. Flags that the start database already had stay as they were.
set touched_flags {}
foreach inst [$block getInsts] {
    if {![dict exists [new_cells] [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend touched_flags $inst
    }
}
set is_new [new_cells]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} continue
    set start_pins 0
    foreach iterm [$net getITerms] {
        if {![dict exists $is_new [[$iterm getInst] getName]]} { incr start_pins }
    }
    if {$start_pins > 1 || [llength [$net getBTerms]]} {
        $net setDoNotTouch 1
        lappend touched_flags $net
    }
}

proc repair_new_logic {} {
    repair_design -slew_margin 15 -cap_margin 10
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
    unset_dont_use $::env(HOLD_CELLS)
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
    set_dont_use $::env(HOLD_CELLS)
}

proc report_slack {label} {
    global reports
    set file [open $reports/slack.rpt a]
    foreach corner {SS TT FF} {
        set setup [get_property [lindex [find_timing_paths -path_delay max -corner $corner] 0] slack]
        set hold [get_property [lindex [find_timing_paths -path_delay min -corner $corner] 0] slack]
        set line [format "%-12s %-3s setup %8.1f ps  hold %8.1f ps" $label $corner $setup $hold]
        puts $file $line
        puts "eco: $line"
    }
    close $file
}

proc route_changed {label} {
    global block held_names reports
    set held [hold_wires [nets_to_hold $block $held_names [new_cells]]]
    detailed_route -output_drc $reports/route_$label.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
    release_wires $held
    check_antennas
    if {$label eq "repair" && [file size $reports/route_$label.rpt] > 0} {
        error "the ECO's last route leaves violations, see $reports/route_$label.rpt"
    }
}

proc extract {label} {
    global reports
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(ECO_BUILD)/$label.spef
    foreach corner {SS TT FF} {
        read_spef -corner $corner $::env(ECO_BUILD)/$label.spef
    }
}

# REPAIR ON PLACED WIRES
# Sign-off's parasitics time the frozen nets; the new and changed nets are estimated from their placement.
foreach corner {SS TT FF} {
    read_spef -corner $corner $::env(START_SPEF_DIR)/$corner.spef
}
read_port_sdc func
report_slack start
estimate_parasitics -placement
report_slack patched
global_route -start_incremental
repair_new_logic
legalize_new $block $held_names [new_cells]
global_connect
global_route -end_incremental
report_slack repaired

# ROUTE
route_changed first
extract routed
report_slack routed

# ROUTED REPAIR
global_route -start_incremental
repair_new_logic
legalize_new $block $held_names [new_cells]
global_connect
global_route -end_incremental
route_changed repair
extract final
report_slack final

# RECORD
foreach item $touched_flags {
    $item setDoNotTouch 0
}
set file [open $reports/eco_cells.rpt w]
foreach name [lsort -dictionary [dict keys [new_cells]]] {
    puts $file "added $name [[[$block findInst $name] getMaster] getName]"
}
foreach line $removed {
    puts $file "removed $line"
}
close $file
puts "eco: [dict size [new_cells]] cells added, [llength $removed] removed, [expr {[clock seconds] - $started}] s"
write_db $::env(ECO_BUILD)/5_route.odb
write_def $::env(ECO_BUILD)/5_route.def
