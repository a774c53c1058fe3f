read_db $::env(HOLD_DB)
set block [ord::get_db_block]
set middle [expr {[[$block getDieArea] xMax] / 2}]

# Every hold buffer is counted once, under the path that it delays: the cell or port that drives its chain and the
# first pin past the chain.
proc is_hold {inst} {
    string match hold* [$inst getName]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {[is_hold $inst]} {
                return [driver_of [[$inst findITerm A] getNet]]
            }
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        return $bterm
    }
    return NULL
}

proc sinks_of {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_hold $inst]} {
            lappend found {*}[sinks_of [[$inst findITerm Y] getNet]]
        } else {
            lappend found $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        lappend found $bterm
    }
    return $found
}

proc is_port {object} {
    expr {[$object getTypeName] eq "dbBTerm"}
}

proc master_of {iterm} {
    [[$iterm getInst] getMaster] getName
}

proc class_of {driver sink} {
    global middle
    if {$driver eq "NULL"} {
        return "undriven"
    }
    if {$sink eq ""} {
        return "unloaded"
    }
    if {[is_port $sink]} {
        return "east port"
    }
    set sink_master [master_of $sink]
    set sink_pin [[$sink getMTerm] getName]
    if {[is_port $driver]} {
        if {[[$driver getBBox] xMin] < $middle / 4} { return "west port" }
        if {[[$driver getBBox] xMin] > 7 * $middle / 4} { return "east port" }
        return "south port"
    }
    set driver_master [master_of $driver]
    # Input buffers that the flow placed at each port count with their port.
    if {[string match input* [[$driver getInst] getName]]} {
        set ports [[[[$driver getInst] findITerm A] getNet] getBTerms]
        if {[llength $ports]} {
            return [class_of [lindex $ports 0] $sink]
        }
    }
    if {[string match DLL* $driver_master] || [string match DLL* $sink_master]} {
        return "lockup latches"
    }
    if {$driver_master eq "drr_slab" && $sink_master eq "drr_slab"} {
        return "slab to slab"
    }
    if {$sink_master eq "drr_slab"} {
        return "spine to slab"
    }
    if {$driver_master eq "drr_slab"} {
        return "slab to spine"
    }
    if {$sink_pin eq "SI"} {
        return "scan hops"
    }
    if {[string match output* [[$sink getInst] getName]]} {
        return "east port"
    }
    return "spine internal"
}

# TIMING AT FF
# One corner in the session, as sign-off times it. The routed design reads its extracted wires, an earlier stage its
# estimate.
foreach library [concat $::env(FF_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $library
}
read_liberty $::env(SLAB_VIEW_DIR)/drr_slab_FF.lib
set ::clock_tree_built 1
read_sdc constraints/drr_top.func.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(HOLD_SPEF)]} {
    read_spef $::env(HOLD_SPEF)
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# CLOCK GROUPS
# A register's group is the clock gate above it, or the direct root of its tap, or the slab. Its clock path is the
# list of clock cells from the port down.
proc clock_path {iterm} {
    set cells {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set cells [linsert $cells 0 [$inst getName]]
        set input NULL
        foreach pin {A CLK} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL"} break
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return $cells
}

proc group_of {cells} {
    set tap ?
    foreach cell $cells {
        if {[regexp {^clk_(slab|spine)_root_(n?\d+f?)$} $cell -> kind k]} {
            set tap $k
        }
    }
    foreach cell [lreverse $cells] {
        set master [[[[ord::get_db_block] findInst $cell] getMaster] getName]
        if {[string match ICG* $master]} {
            return [list $tap "gate $cell"]
        }
        if {[regexp {^clk_direct_root_(n?\d+f?)$} $cell -> k]} {
            return [list $tap "direct $k"]
        }
        if {[regexp {^clk_slab_root_(\d+)$} $cell -> k]} {
            return [list $tap "slab $k"]
        }
    }
    return [list $tap "port"]
}

proc arrival_range {pin} {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no clock arrival at $pin"
    }
    list $early $late
}

proc output_of {cell} {
    set inst [[ord::get_db_block] findInst $cell]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return "$cell/[[$iterm getMTerm] getName]"
        }
    }
}

# Clock terms of one hold path: the common point of its two clock paths, the unshared delay on each side, the
# pessimism that the derates leave after common-path removal, the skew, and the balance pads on unshared path.
proc clock_terms {launch capture} {
    set launch_cells [clock_path $launch]
    set capture_cells [clock_path $capture]
    set common ""
    foreach a $launch_cells b $capture_cells {
        if {$a ne $b} break
        set common $a
    }
    set launch_pin "[[$launch getInst] getName]/[[$launch getMTerm] getName]"
    set capture_pin "[[$capture getInst] getName]/[[$capture getMTerm] getName]"
    lassign [arrival_range $launch_pin] launch_early launch_late
    lassign [arrival_range $capture_pin] capture_early capture_late
    if {$common eq ""} {
        set common_early 0.0
        set common_late 0.0
    } else {
        lassign [arrival_range [output_of $common]] common_early common_late
    }
    set launch_nominal [expr {($launch_early + $launch_late) / 2}]
    set capture_nominal [expr {($capture_early + $capture_late) / 2}]
    set common_nominal [expr {($common_early + $common_late) / 2}]
    set pessimism [expr {($capture_late - $capture_nominal) + ($launch_nominal - $launch_early) \
        - ($common_late - $common_early)}]
    set pads 0.0
    foreach cells [list $launch_cells $capture_cells] {
        set shared 1
        foreach cell $cells other [expr {$cells eq $launch_cells ? $capture_cells : $launch_cells}] {
            if {$cell ne $other} {
                set shared 0
            }
            if {$shared || $cell eq "" || ![string match clk_pad_* $cell]} continue
            lassign [arrival_range $cell/A] in_early in_late
            lassign [arrival_range $cell/Y] out_early out_late
            set pads [expr {$pads + ($out_early + $out_late - $in_early - $in_late) / 2}]
        }
    }
    list [expr {$common eq "" ? "port" : $common}] [expr {$launch_nominal - $common_nominal}] \
        [expr {$capture_nominal - $common_nominal}] $pessimism [expr {$capture_nominal - $launch_nominal}] $pads
}

proc clock_pin_of {pin} {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    foreach name {CLK clk} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

# Each hold buffer of the spine's own paths is charged to the worst hold path through it. Where that path starts or
# ends at a port, the buffer serves the port, and it is counted apart.
proc path_registers {inst} {
    set path [lindex [find_timing_paths -path_delay min -through [get_pins [$inst getName]/A]] 0]
    if {$path eq ""} {
        return {}
    }
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    foreach pin [list $start $end] {
        if {[sta::sta_to_db_inst [get_cells -of_objects $pin]] eq "NULL"} {
            return [list port [get_full_name $pin]]
        }
    }
    list [clock_pin_of $start] [clock_pin_of $end]
}

# BUFFERS BY GROUP
set counts {}
foreach class {"west port" "scan hops" "spine to slab" "slab to slab" "slab to spine" "lockup latches" "east port" \
        "south port" "spine internal" "undriven" "unloaded"} {
    dict set counts $class 0
}
set total 0
set area 0.0
set masters {}
set pairs {}
set untraced 0
set from_ports 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    incr total
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict incr masters [$master getName]
    set driver [driver_of [[$inst findITerm A] getNet]]
    set sinks [sinks_of [[$inst findITerm Y] getNet]]
    set class [class_of $driver [lindex $sinks 0]]
    dict incr counts $class
    if {$class ne "spine internal"} continue
    set registers [path_registers $inst]
    if {[lindex $registers 0] eq "port"} {
        incr from_ports
        continue
    }
    if {[lindex $registers 0] eq "NULL" || [lindex $registers 1] eq "NULL"} {
        incr untraced
        continue
    }
    lassign $registers launch capture
    set key [list [group_of [clock_path $launch]] [group_of [clock_path $capture]]]
    dict lappend pairs $key [clock_terms $launch $capture]
}
if {$untraced} {
    error "$untraced hold buffers of the spine's own paths lie on no hold path with two registers"
}

set report [open $::env(HOLD_REPORT) w]
puts $report [format "%-16s %8s" group buffers]
dict for {class count} $counts {
    puts $report [format "%-16s %8d" $class $count]
}
puts $report [format "%-16s %8d" total $total]
puts $report [format "\nhold cell area %.3f um2" $area]
dict for {name count} [lsort -stride 2 -index 0 $masters] {
    puts $report [format "%-24s %6d" $name $count]
}

# PAIRS OF CLOCK GROUPS
# Delays are means over the buffers of each pair at FF, in ps. Pessimism is what the derates leave on unshared clock
# path after common-path removal, skew is capture minus launch, pads the balance pads on unshared path.
puts $report "\nspine internal by pair of clock groups at FF"
puts $report "on paths from or to ports $from_ports"
puts $report [format "%-8s %-32s %-32s %-26s %8s %8s %8s %8s %8s" buffers launch capture common_point \
    launch_ps capture_ps pessimism skew pads]
set ranked [lsort -integer -decreasing -index 1 [lmap {key terms} $pairs {list $key [llength $terms]}]]
set sums [dict create pessimism 0.0 skew 0.0 pads 0.0 count 0]
foreach pair $ranked {
    lassign $pair key count
    set terms [dict get $pairs $key]
    set means {}
    foreach index {1 2 3 4 5} {
        lappend means [expr {[tcl::mathop::+ {*}[lmap term $terms {lindex $term $index}]] / $count}]
    }
    lassign $means launch_delay capture_delay pessimism skew pads
    lassign $key launch_group capture_group
    puts $report [format "%-8d %-32s %-32s %-26s %8.1f %8.1f %8.1f %8.1f %8.1f" $count \
        "tap [lindex $launch_group 0] [lindex $launch_group 1]" "tap [lindex $capture_group 0] [lindex $capture_group 1]" \
        [lindex $terms 0 0] $launch_delay $capture_delay $pessimism $skew $pads]
    foreach term $terms {
        dict set sums pessimism [expr {[dict get $sums pessimism] + [lindex $term 3]}]
        dict set sums skew [expr {[dict get $sums skew] + max(0.0, [lindex $term 4])}]
        dict set sums pads [expr {[dict get $sums pads] + [lindex $term 5]}]
        dict incr sums count
    }
}

# SHARES
# The clock terms of every buffer's path are added up: the derates' pessimism, of which the pads' share is 5% of
# their delay on each side, and the skew where it works against hold.
set count [dict get $sums count]
if {$count} {
    set pad_pessimism [expr {0.05 * [dict get $sums pads]}]
    set derates [expr {[dict get $sums pessimism] - $pad_pessimism}]
    set skew [dict get $sums skew]
    set whole [expr {$derates + $pad_pessimism + $skew}]
    puts $report "\nclock terms of the spine's own hold paths, mean per buffer at FF"
    puts $report [format "%-40s %8.1f ps %6.1f%%" "derates on unshared clock path" [expr {$derates / $count}] \
        [expr {100 * $derates / $whole}]]
    puts $report [format "%-40s %8.1f ps %6.1f%%" "derates on balance pads" [expr {$pad_pessimism / $count}] \
        [expr {100 * $pad_pessimism / $whole}]]
    puts $report [format "%-40s %8.1f ps %6.1f%%" "skew against hold" [expr {$skew / $count}] \
        [expr {100 * $skew / $whole}]]
}
close $report
puts "hold buffers by group: $total written to $::env(HOLD_REPORT)"
