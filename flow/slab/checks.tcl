proc check_constraints {} {
    if {![check_setup -verbose]} { error "the constraints leave ports, clocks or endpoints open" }
}

# Every macro is fixed, inside the core, in one of the four orientations that keep its pins on M4 tracks, and clear
# of the other macros.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { error "macro $name is not fixed" }
        if {[$inst getOrient] ni {R0 MY MX R180}} { error "macro $name is turned [$inst getOrient]" }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name leaves the core"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} { error "macro $name is off the manufacturing grid" }
        foreach {other xl yl xh yh} $boxes {
            if {[$box xMin] < $xh && [$box xMax] > $xl && [$box yMin] < $yh && [$box yMax] > $yl} {
                error "macros $name and $other overlap"
            }
        }
        lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    if {![llength $boxes]} { error "the design has no macro" }
}

# Every supply pin of every cell and macro is on VDD or VSS, and every shape of the grid is joined to its pins.
proc check_supplies {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [$iterm getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $expected} {
                error "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
            }
        }
    }
    foreach net {VDD VSS} {
        if {![check_power_grid -net $net]} { error "the $net grid is not joined" }
    }
}

# SLVT cells stay within their share of the logic cells; macros, taps and fill do not count.
proc check_slvt_share {limit} {
    set cells 0
    set fast 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
        incr cells
        if {[string match *_SL $master]} { incr fast }
    }
    set share [expr {double($fast) / $cells}]
    puts [format "SLVT share: %d of %d cells (%.1f%%)" $fast $cells [expr {100 * $share}]]
    if {$share > $limit} { error [format "SLVT share %.1f%% is over %.0f%%" [expr {100 * $share}] [expr {100 * $limit}]] }
}
