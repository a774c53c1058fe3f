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

set counts {}
foreach class {"west port" "scan hops" "spine to slab" "slab to slab" "slab to spine" "lockup latches" "east port" \
        "south port" "spine internal" "undriven" "unloaded"} {
    dict set counts $class 0
}
set total 0
foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    incr total
    set driver [driver_of [[$inst findITerm A] getNet]]
    set sinks [sinks_of [[$inst findITerm Y] getNet]]
    dict incr counts [class_of $driver [lindex $sinks 0]]
}

set report [open $::env(HOLD_REPORT) w]
puts $report [format "%-16s %8s" group buffers]
dict for {class count} $counts {
    puts $report [format "%-16s %8d" $class $count]
}
puts $report [format "%-16s %8d" total $total]
close $report
puts "hold buffers by group: $total written to $::env(HOLD_REPORT)"
