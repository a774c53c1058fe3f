# SCAN CHAINS
# Chain i runs from scan_in[i] through west part i into slab 0, through the slabs, and from slab 7 through east part i
# to scan_out[i]. A hop between two clock groups needs hold delay for the pessimism of their unshared clock paths, so
# each part is stitched within clock groups. A group is the registers of one clock gate, or the ungated registers of
# one slab's clock tap, and a large group is cut into pieces along x. The pieces of each half are shared out so that
# the eight full chains come out nearly equal. Each part runs away from the die edge through every other piece of its
# own and back through the rest, so that both of its ends lie at the edge and no hop crosses the half.
set db [ord::get_db]
set block [ord::get_db_block]
set clock [$block findNet clk]
set middle [expr {[[$block getDieArea] xMax] / 2}]
set piece_size 120

set slabs {}
set slab_clock_x {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "drr_slab"} continue
    lappend slabs [$inst getName]
    set box [[$inst findITerm clk] getBBox]
    lappend slab_clock_x [expr {([$box xMin] + [$box xMax]) / 2}]
}
set slabs [lsort -dictionary $slabs]
set slab_clock_x [lsort -integer $slab_clock_x]
set first_slab [$block findInst [lindex $slabs 0]]
set last_slab [$block findInst [lindex $slabs end]]

# CLOCK GROUPS
# The ungated registers of each tap are those nearest that slab's clock pin, as the clock tree will draw them.
proc clock_group {inst x} {
    global slab_clock_x
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getName]
        }
    }
    set tap 0
    while {$tap < [llength $slab_clock_x] - 1 &&
           $x >= ([lindex $slab_clock_x $tap] + [lindex $slab_clock_x [expr {$tap + 1}]]) / 2} {
        incr tap
    }
    return "tap $tap"
}

set west_groups {}
set east_groups {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    dict lappend [expr {$x < $middle ? "west_groups" : "east_groups"}] [clock_group $inst $x] [list $x $y $inst]
}

# PIECES
# Distance counts from the half's own edge. Each piece is {distance flops}, with its flops nearest the edge first.
proc pieces_of {groups half} {
    global middle piece_size
    set pieces {}
    dict for {name flops} $groups {
        set flops [lmap flop $flops {
            lassign $flop x y inst
            list [expr {$half eq "west" ? $x : 2 * $middle - $x}] $y $inst
        }]
        set flops [lsort -integer -index 0 $flops]
        set count [expr {int(ceil([llength $flops] / double($piece_size)))}]
        for {set i 0} {$i < $count} {incr i} {
            set piece [lrange $flops [expr {$i * [llength $flops] / $count}] [expr {($i + 1) * [llength $flops] / $count - 1}]]
            set distance [expr {[tcl::mathop::+ {*}[lmap flop $piece {lindex $flop 0}]] / [llength $piece]}]
            lappend pieces [list $distance $piece]
        }
    }
    return $pieces
}

# Largest piece first, each to the chain that is shortest so far.
proc share_out {pieces lengths} {
    set parts [lrepeat [llength $lengths] {}]
    set pieces [lsort -decreasing -integer -index 0 [lmap piece $pieces {list [llength [lindex $piece 1]] {*}$piece}]]
    foreach piece $pieces {
        set shortest 0
        for {set i 1} {$i < [llength $lengths]} {incr i} {
            if {[lindex $lengths $i] < [lindex $lengths $shortest]} {
                set shortest $i
            }
        }
        lset parts $shortest [concat [lindex $parts $shortest] [list [lrange $piece 1 2]]]
        lset lengths $shortest [expr {[lindex $lengths $shortest] + [lindex $piece 0]}]
    }
    return [list $parts $lengths]
}

# Shift order of one part: away from the edge through its even pieces, back through its odd ones.
proc tour {part} {
    set part [lsort -integer -index 0 $part]
    set away {}
    set back {}
    set i 0
    foreach piece $part {
        set flops [lsort -integer -index 0 [lindex $piece 1]]
        if {$i % 2 == 0} {
            lappend away {*}$flops
        } else {
            set back [concat [lreverse $flops] $back]
        }
        incr i
    }
    return [lmap flop [concat $away $back] { lindex $flop 2 }]
}

lassign [share_out [pieces_of $west_groups west] [lrepeat 8 0]] west_parts lengths
lassign [share_out [pieces_of $east_groups east] $lengths] east_parts lengths
puts "scan parts: top flops per chain $lengths"

# STITCHING
# Each flop shifts from the net that feeds the one before it. Returns the net of the last flop's output.
proc stitch {flops feed} {
    global block
    set previous $feed
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        set output [$flop findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block [$flop getName]_scan]
        }
        set previous [$output getNet]
    }
    return $previous
}

for {set i 0} {$i < 8} {incr i} {
    # West part i, from scan_in[i] to slab 0. A negative-level lockup latch hands its data to the slab, which holds it
    # over the clock's high phase whatever the slab's clock arrival.
    set slab_input [$first_slab findITerm "scan_in\[$i\]"]
    $slab_input disconnect
    set flops [tour [lindex $west_parts $i]]
    set last [stitch $flops [[$block findBTerm "scan_in\[$i\]"] getNet]]
    set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_R] scan_lockup_$i]
    $latch setLocation {*}[[lindex $flops end] getLocation]
    $latch setPlacementStatus PLACED
    [$latch findITerm D] connect $last
    [$latch findITerm CLK] connect $clock
    set hand_over [odb::dbNet_create $block scan_west_$i]
    [$latch findITerm Q] connect $hand_over
    $slab_input connect $hand_over

    # East part i, from slab 7 to scan_out[i]. The port moves to the last flop's output.
    set port [$block findBTerm "scan_out\[$i\]"]
    set port_net [$port getNet]
    set slab_output [$last_slab findITerm "scan_out\[$i\]"]
    $slab_output disconnect
    set take_over [odb::dbNet_create $block scan_east_$i]
    $slab_output connect $take_over
    $port connect [stitch [tour [lindex $east_parts $i]] $take_over]
    odb::dbNet_destroy $port_net
}
