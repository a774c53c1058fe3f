# FIRST PLACES
# Each new cell starts at the middle of the frozen pins that it reaches, and new cells that reach only new cells settle
# between them over a few rounds. A new register also leans on the frozen registers of its own clock.
proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set is_new [new_cells]
set position {}
set clock_users {}
foreach entry $new_registers {
    lassign $entry inst reference
    set users {}
    foreach name [lindex $reference 1] {
        set user [$block findInst $name]
        if {$user ne "NULL"} { lappend users $user }
    }
    if {![llength $users]} { error "no register shares the clock of [$inst getName]" }
    dict set clock_users [$inst getName] $users
}

for {set round 0} {$round < 30} {incr round} {
    foreach inst $new_insts {
        set points {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set owner [$other getInst]
                if {$owner eq $inst} continue
                if {[dict exists $is_new [$owner getName]]} {
                    if {[dict exists $position [$owner getName]]} { lappend points [dict get $position [$owner getName]] }
                } else {
                    lappend points [pin_center $other]
                }
            }
        }
        set name [$inst getName]
        if {[dict exists $clock_users $name] && [llength [dict get $clock_users $name]] <= 64} {
            foreach user [dict get $clock_users $name] { lappend points [pin_center [$user findITerm CLK]] }
        }
        if {![llength $points]} continue
        set x 0
        set y 0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        dict set position $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
}
foreach inst $new_insts {
    if {![dict exists $position [$inst getName]]} { error "[$inst getName] reaches no placed pin" }
    lassign [dict get $position [$inst getName]] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

legalize_new $block $held_names $is_new
set moved 0
foreach inst $new_insts {
    lassign [dict get $position [$inst getName]] x y
    lassign [$inst getLocation] nx ny
    set moved [expr {max($moved, abs($nx - $x) + abs($ny - $y))}]
}
puts [format "eco: new cells legalized, largest step %.2f um" [expr {$moved / double([$block getDbUnitsPerMicron])}]]
