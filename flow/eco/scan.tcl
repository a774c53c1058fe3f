# CLOCK AND SCAN OF THE NEW REGISTERS
# A new register takes the clock leaf of the nearest frozen register on its own clock, and joins the scan chain right
# behind a frozen flop of that leaf, so the hop crosses no other clock branch. It takes that flop's scan enable too.
proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc scan_successor {flop} {
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} { return NULL }
    set successors {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { lappend successors $iterm }
    }
    if {[llength $successors] != 1} { return NULL }
    return [lindex $successors 0]
}

# The scan-enable tree's leaves drive at most 20 pins. A new flop takes the nearest leaf that still has room.
set scan_enable_leaves {}
foreach net [$block getNets] {
    if {[string match scan_en_buf_*_out [$net getName]]} { lappend scan_enable_leaves $net }
}
proc scan_enable_leaf {inst} {
    global scan_enable_leaves
    set best NULL
    set best_distance 0
    lassign [$inst getLocation] x y
    foreach net $scan_enable_leaves {
        if {[llength [$net getITerms]] > 20} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [[$iterm getInst] getLocation] ix iy
            set distance [expr {abs($ix - $x) + abs($iy - $y)}]
            if {$best eq "NULL" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq "NULL"} { error "no scan-enable leaf has room for [$inst getName]" }
    return $best
}

set stitched {}
foreach entry [lsort -index 0 -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_registers] {
    lassign $entry inst reference
    set users [lsort -command [list apply {{inst a b} {expr {[distance $inst $a] - [distance $inst $b]}}} $inst] \
        [dict get $clock_users [$inst getName]]]
    set neighbour [lindex $users 0]
    set leaf [[$neighbour findITerm CLK] getNet]
    [$inst findITerm CLK] connect $leaf

    # Nearest flop on that leaf, new ones included, that hands its data to exactly one scan input
    set candidates {}
    foreach iterm [$leaf getITerms] {
        set flop [$iterm getInst]
        if {$flop eq $inst || ![string match SDFH* [[$flop getMaster] getName]]} continue
        if {[scan_successor $flop] ne "NULL"} { lappend candidates $flop }
    }
    if {![llength $candidates]} { error "no scan flop on the clock leaf [$leaf getName] of [$inst getName]" }
    set before [lindex [lsort -command [list apply {{inst a b} {expr {[distance $inst $a] - [distance $inst $b]}}} $inst] $candidates] 0]
    set after [scan_successor $before]
    [$inst findITerm SI] connect [[$before findITerm QN] getNet]
    [$inst findITerm SE] connect [scan_enable_leaf $inst]
    $after disconnect
    $after connect [[$inst findITerm QN] getNet]
    lappend stitched "[$inst getName] after [$before getName] on [$leaf getName]"
}
puts "eco: [llength $stitched] new flops stitched"
foreach line $stitched { puts "eco: scan $line" }
