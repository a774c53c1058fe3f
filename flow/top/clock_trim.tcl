# SLAB PIN TRIM ON EXTRACTED WIRES
# The trunk shares the spine's M6 with its buses, and its detailed routes jog between tracks by chance, so that the
# taps differ by up to 24 ps at SS on extracted wires where the placement estimate gave 4 ps (make top-tree-report,
# runs tree-1 to tree-6). The slab pins are therefore trimmed once the trunk is routed: each slab's chain of pads is
# given one pad less or up to two more, choosing the changes that give the least skew between the slab pins at the
# worst corner, and of those the fewest changes. A pad's delay at each corner is taken from the chains as routed.
# The changed nets are then routed again. Expects the routed database with every corner's parasitics loaded.

set trim_cell $::env(TRIM_PAD_CELL)
set trim_corners {SS TT FF}
set trim_report [open $::env(TRIM_REPORT) w]

proc trim_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock trim: no rising clock arrival at $pin"
    }
    expr {($early + $late) / 2}
}

# The pads of slab k, from its root upwards.
proc slab_chain {k} {
    set block [ord::get_db_block]
    set chain {}
    set net [[[$block findInst clk_slab_root_$k] findITerm A] getNet]
    while {1} {
        set driver [[$net getFirstOutput] getInst]
        if {![string match clk_pad_slab_* [$driver getName]]} break
        lappend chain $driver
        set net [[$driver findITerm A] getNet]
    }
    return $chain
}

set block [ord::get_db_block]
set taps {}
foreach inst [$block getInsts] {
    if {[regexp {^clk_slab_root_(\d+)$} [$inst getName] -> k]} {
        lappend taps $k
    }
}
set taps [lsort -integer $taps]
if {![llength $taps]} {
    error "clock trim: no slab roots"
}

# Arrivals at each slab pin, and a pad's delay at each corner from the chains as routed: the time from the first pad's
# input to the root's input over the number of pads.
set pins {}
set pad_delay {}
foreach corner $trim_corners {
    set delays {}
    foreach k $taps {
        dict set pins $corner $k [trim_arrival "g_slab\\\[$k\\\].u_slab/clk" $corner]
        set chain [slab_chain $k]
        if {[llength $chain]} {
            set span [expr {[trim_arrival clk_slab_root_$k/A $corner] - [trim_arrival [[lindex $chain end] getName]/A $corner]}]
            lappend delays [expr {$span / [llength $chain]}]
        }
    }
    if {![llength $delays]} {
        error "clock trim: no pads on any slab root to measure"
    }
    dict set pad_delay $corner [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
}

proc worst_skew {deltas} {
    global trim_corners taps pins pad_delay
    set worst 0.0
    foreach corner $trim_corners {
        set times [lmap k $taps delta $deltas {expr {[dict get $pins $corner $k] + $delta * [dict get $pad_delay $corner]}}]
        set worst [expr {max($worst, [tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times])}]
    }
    return $worst
}

# Every choice of -1 (where a pad stands), 0, +1 or +2 pads a slab.
set choices [lmap k $taps {expr {[llength [slab_chain $k]] ? {-1 0 1 2} : {0 1 2}}}]
set best [lrepeat [llength $taps] 0]
set best_skew [worst_skew $best]
set start_skew $best_skew
set best_changes 0
proc search {index deltas} {
    global choices best best_skew best_changes
    if {$index == [llength $choices]} {
        set skew [worst_skew $deltas]
        set changes [tcl::mathop::+ {*}[lmap delta $deltas {expr {abs($delta)}}]]
        if {$skew < $best_skew - 0.05 || (abs($skew - $best_skew) <= 0.05 && $changes < $best_changes)} {
            set best $deltas
            set best_skew $skew
            set best_changes $changes
        }
        return
    }
    foreach delta [lindex $choices $index] {
        search [expr {$index + 1}] [concat $deltas $delta]
    }
}
search 0 {}

puts $trim_report "clock trim of the slab pins on extracted wires"
puts $trim_report [format "pad %s: %s" $trim_cell [join [lmap corner $trim_corners {
    format "%.1f ps at %s" [dict get $pad_delay $corner] $corner}] ", "]]
puts $trim_report [format "%-4s %5s %6s %s" slab pads change [join [lmap corner $trim_corners {format "%9s" "$corner ps"}]]]
foreach k $taps delta $best {
    puts $trim_report [format "%-4d %5d %6d %s" $k [llength [slab_chain $k]] $delta [join [lmap corner $trim_corners {
        format "%9.1f" [dict get $pins $corner $k]}]]]
}
puts $trim_report [format "skew at the worst corner: %.1f ps before, %.1f ps foreseen" $start_skew $best_skew]

# ECO
# Only the pads change. Every other cell is locked while the new pads are legalised, and the nets whose pins changed
# lose their wires and are routed again.
flush $trim_report
if {$best_changes} {
    # The clock stage marked the tree's own cells dont-touch against repair; the slab roots and their pads are freed
    # for the edit alone.
    set trim_cells [get_cells {clk_slab_root_* clk_pad_slab_*}]
    unset_dont_touch $trim_cells
    global_route -start_incremental
    set touched {}
    foreach k $taps delta $best {
        for {set i 0} {$i > $delta} {incr i -1} {
            # Remove the pad nearest the root: its loads go back to its input net.
            set pad [lindex [slab_chain $k] 0]
            set input [[$pad findITerm A] getNet]
            set output [[$pad findITerm Y] getNet]
            set loads {}
            foreach iterm [$output getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads $iterm
                }
            }
            foreach iterm $loads {
                $iterm disconnect
            }
            odb::dbInst_destroy $pad
            odb::dbNet_destroy $output
            foreach iterm $loads {
                $iterm connect $input
            }
            lappend touched $input
        }
        for {set i 0} {$i < $delta} {incr i} {
            set root [$block findInst clk_slab_root_$k]
            set before [[$root findITerm A] getNet]
            lassign [$root getLocation] x y
            set pad [insert_buffer -buffer_cell $trim_cell -load_pins [get_pins clk_slab_root_$k/A] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clk_pad_slab_${k}_ \
                -net_name clk_pad_slab_${k}_]
            lappend touched $before [[$root findITerm A] getNet]
        }
    }
    set_dont_touch [get_cells {clk_slab_root_* clk_pad_slab_*}]
    set moved {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![string match clk_pad_slab_* [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend moved $inst
        }
    }
    detailed_placement
    foreach inst $moved {
        $inst setPlacementStatus PLACED
    }
    foreach net [lsort -unique $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -verbose 0
}
puts $trim_report [format "pads changed: %d" $best_changes]
close $trim_report
puts [format "clock trim: %d pads changed, skew %.1f ps foreseen from %.1f ps" $best_changes $best_skew $start_skew]
