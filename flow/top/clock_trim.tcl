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

# FLAVOUR OF ONE PAD
# A whole pad is about 20 ps at SS, so the counts alone can leave nearly a pad's step between the slab pins (15.4 ps
# with the best counts on run revb-top-3). One pad of each chain may also take the RVT or SLVT flavour of the same
# buffer, whose delay differs from the LVT pad's by a few ps. The difference is measured at every corner on the first
# pad of a chain, which is swapped and put back.
set trim_flavours {}
set probe ""
foreach k $taps {
    if {[llength [slab_chain $k]]} {
        set probe $k
        break
    }
}
if {$probe ne ""} {
    set probe_pad [[lindex [slab_chain $probe] 0] getName]
    set probe_pin "g_slab\\\[$probe\\\].u_slab/clk"
    regexp {^(.*)_L$} [get_property [get_cells $probe_pad] ref_name] -> trim_base
    unset_dont_touch [get_cells $probe_pad]
    foreach flavour {R SL} {
        replace_cell [get_cells $probe_pad] [get_lib_cells ${trim_base}_$flavour]
        foreach corner $trim_corners {
            dict set trim_flavours $flavour $corner \
                [expr {[trim_arrival $probe_pin $corner] - [dict get $pins $corner $probe]}]
        }
    }
    replace_cell [get_cells $probe_pad] [get_lib_cells ${trim_base}_L]
    set_dont_touch [get_cells $probe_pad]
}

proc flavour_skew {counts flavours} {
    global trim_corners taps pins pad_delay trim_flavours
    set worst 0.0
    foreach corner $trim_corners {
        set times [lmap k $taps count $counts flavour $flavours {
            set time [expr {[dict get $pins $corner $k] + $count * [dict get $pad_delay $corner]}]
            if {$flavour ne "-"} {
                set time [expr {$time + [dict get $trim_flavours $flavour $corner]}]
            }
            set time
        }]
        set worst [expr {max($worst, [tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times])}]
    }
    return $worst
}

set flavour_choices [lmap k $taps count $best {
    expr {$probe ne "" && [llength [slab_chain $k]] + $count > 0 ? {- R SL} : {-}}
}]
set best_flavours [lrepeat [llength $taps] -]
set best_flavour_skew $best_skew
proc flavour_search {index flavours} {
    global flavour_choices best best_flavours best_flavour_skew
    if {$index == [llength $flavour_choices]} {
        set skew [flavour_skew $best $flavours]
        set swaps [llength [lsearch -all -not -exact $flavours -]]
        set best_swaps [llength [lsearch -all -not -exact $best_flavours -]]
        if {$skew < $best_flavour_skew - 0.05 || (abs($skew - $best_flavour_skew) <= 0.05 && $swaps < $best_swaps)} {
            set best_flavours $flavours
            set best_flavour_skew $skew
        }
        return
    }
    foreach flavour [lindex $flavour_choices $index] {
        flavour_search [expr {$index + 1}] [concat $flavours $flavour]
    }
}
flavour_search 0 {}

puts $trim_report "clock trim of the slab pins on extracted wires"
puts $trim_report [format "pad %s: %s" $trim_cell [join [lmap corner $trim_corners {
    format "%.1f ps at %s" [dict get $pad_delay $corner] $corner}] ", "]]
if {[dict size $trim_flavours]} {
    puts $trim_report [format "one pad as RVT: %s; as SLVT: %s" {*}[lmap flavour {R SL} {
        join [lmap corner $trim_corners {format "%+.1f ps at %s" [dict get $trim_flavours $flavour $corner] $corner}] ", "}]]
}
puts $trim_report [format "%-4s %5s %6s %7s %s" slab pads change flavour [join [lmap corner $trim_corners {format "%9s" "$corner ps"}]]]
foreach k $taps delta $best flavour $best_flavours {
    puts $trim_report [format "%-4d %5d %6d %7s %s" $k [llength [slab_chain $k]] $delta $flavour [join [lmap corner $trim_corners {
        format "%9.1f" [dict get $pins $corner $k]}]]]
}
puts $trim_report [format "skew at the worst corner: %.1f ps before, %.1f ps foreseen with the pad counts, %.1f ps with the flavours" \
    $start_skew $best_skew $best_flavour_skew]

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
# The flavour swaps keep each pad's place and pins, so no wire changes.
set swaps 0
foreach k $taps flavour $best_flavours {
    if {$flavour eq "-"} continue
    set pad [[lindex [slab_chain $k] 0] getName]
    unset_dont_touch [get_cells $pad]
    replace_cell [get_cells $pad] [get_lib_cells ${trim_base}_$flavour]
    set_dont_touch [get_cells $pad]
    incr swaps
}
puts $trim_report [format "pads changed: %d, pads given another flavour: %d" $best_changes $swaps]
close $trim_report
puts [format "clock trim: %d pads changed and %d given another flavour, skew %.1f ps foreseen from %.1f ps" $best_changes \
    $swaps $best_flavour_skew $start_skew]
