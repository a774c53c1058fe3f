set block [ord::get_db_block]
set db [ord::get_db]
set chains $::env(SCAN_CHAINS)

# A chain end is a port (scan_in[0]) or a pin of an instance (u_slab/scan_in[0]).
proc chain_end {name} {
    set block [ord::get_db_block]
    if {[regexp {^(.*)/([^/]+)$} $name -> inst pin]} {
        set found [$block findInst $inst]
        if {$found eq "NULL"} { error "no instance $inst" }
        return [$found findITerm $pin]
    }
    set found [$block findBTerm $name]
    if {$found eq "NULL"} { error "no port $name" }
    return $found
}

proc end_location {term} {
    if {[string match *dbBTerm* $term]} {
        set box [[lindex [$term getBPins] 0] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [[$term getInst] getLocation]
}

proc loaded {net} {
    if {[llength [$net getBTerms]]} { return 1 }
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { return 1 } }
    return 0
}

# A cell whose outputs no longer drive anything goes, and so does the cone behind it (the RTL's tie to 0).
proc drop_unloaded {inst} {
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$iterm isOutputSignal]} {
            if {[loaded $net]} return
            lappend outputs $net
        } elseif {[$iterm isInputSignal]} {
            lappend inputs $net
        }
    }
    odb::dbInst_destroy $inst
    foreach net $outputs { odb::dbNet_destroy $net }
    foreach net [lsort -unique $inputs] {
        if {[loaded $net]} continue
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { drop_unloaded [$iterm getInst] } }
    }
}

# The net on a chain's output end, freed of its driver.
proc free_output {term} {
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[string map {/ _} [$term getName]]_scan"]
        $term connect $net
        return $net
    }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        $driver disconnect
        drop_unloaded $inst
    }
    return $net
}

# FLOPS
# Every scan flop not yet in a chain, optionally only those inside a box {x0 y0 x1 y1} in um.
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} continue
    if {[[$inst findITerm SI] getNet] ne "NULL"} continue
    set location [$inst getLocation]
    if {[info exists ::env(SCAN_REGION)] && $::env(SCAN_REGION) ne ""} {
        lassign [lmap value $::env(SCAN_REGION) { ord::microns_to_dbu $value }] x0 y0 x1 y1
        lassign $location x y
        if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} continue
    }
    lappend flops [list [$inst getName] {*}$location]
}
if {[llength $flops] < $chains} { error "[llength $flops] scan flops for $chains chains" }

# SEGMENTS
# Flops are cut into bands by height, one for each chain and as many flops as the next to within one, and each band
# runs west to east. Chain 0 takes the lowest band, as scan_in[0] is the lowest pin.
set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
set inputs $::env(SCAN_INPUTS)
set outputs $::env(SCAN_OUTPUTS)
set clock_net [[$block findBTerm $::env(SCAN_CLOCK)] getNet]
set lockup [$db findMaster $::env(SCAN_LOCKUP)]
set map [open $::env(SCAN_MAP) w]
puts $map "# chain position instance (each scan flop passes its scan input on inverted at QN)"
set taken 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set count [expr {([llength $flops] * ($chain + 1)) / $chains - $taken}]
    set band [lsort -integer -index 1 [lrange $flops $taken [expr {$taken + $count - 1}]]]
    incr taken $count

    set input [chain_end [lindex $inputs $chain]]
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain_${chain}_in"]
        $input connect $net
    }
    set position 0
    foreach entry $band {
        set inst [$block findInst [lindex $entry 0]]
        [$inst findITerm SI] connect $net
        puts $map "$chain $position [$inst getName]"
        incr position
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain_${chain}_$position"]
            [$inst findITerm QN] connect $net
        }
    }

    # The negative-level latch holds the last flop's bit through the rising edge, so the next segment's first flop,
    # clocked later or earlier by the tree, keeps half a cycle of hold.
    set output [chain_end [lindex $outputs $chain]]
    set output_net [free_output $output]
    if {$::env(SCAN_LOCKUP_ON) eq "1"} {
        set latch [odb::dbInst_create $block $lockup "scan_lockup_$chain"]
        [$latch findITerm D] connect $net
        [$latch findITerm CLK] connect $clock_net
        [$latch findITerm Q] connect $output_net
        $latch setLocation {*}[end_location $output]
        $latch setPlacementStatus PLACED
        puts $map "$chain $position scan_lockup_$chain"
    } else {
        $output disconnect
        if {![llength [$output_net getITerms]] && ![llength [$output_net getBTerms]]} { odb::dbNet_destroy $output_net }
        $output connect $net
    }
}
close $map
puts "scan stitch: [llength $flops] flops in $chains chains"
