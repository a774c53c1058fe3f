# SCAN CHAINS
# Chain i runs from scan_in[i] through west part i into slab 0, through the slabs, and from slab 7 through east part i
# to scan_out[i]. The flops of each half of the die are cut into eight bands of equal length by height, and each band is
# stitched out along its lower rows and back along its upper rows, so that both of its ends lie at the die edge and
# every hop is short. The chains are timed in every mode, because the scan input's check does not depend on SE.
set db [ord::get_db]
set block [ord::get_db_block]
set clock [$block findNet clk]
set middle [expr {[[$block getDieArea] xMax] / 2}]

set west {}
set east {}
set slabs {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "drr_slab"} {
        lappend slabs [$inst getName]
    } elseif {[string match SDFH* $master]} {
        lassign [$inst getLocation] x y
        if {$x < $middle} {
            lappend west [list $x $y $inst]
        } else {
            lappend east [list $x $y $inst]
        }
    }
}
set slabs [lsort -dictionary $slabs]
set first_slab [$block findInst [lindex $slabs 0]]
set last_slab [$block findInst [lindex $slabs end]]

# Band i of the flops {x y inst}, in shift order: away from the edge on its lower half, back on its upper half.
proc band {flops i away} {
    set flops [lsort -integer -index 1 $flops]
    set band [lrange $flops [expr {$i * [llength $flops] / 8}] [expr {($i + 1) * [llength $flops] / 8 - 1}]]
    set half [expr {[llength $band] / 2}]
    set out [lsort -integer -index 0 {*}$away [lrange $band 0 [expr {$half - 1}]]]
    set back [lreverse [lsort -integer -index 0 {*}$away [lrange $band $half end]]]
    return [lmap entry [concat $out $back] { lindex $entry 2 }]
}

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
    set flops [band $west $i -increasing]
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
    $port connect [stitch [band $east $i -decreasing] $take_over]
    odb::dbNet_destroy $port_net
}
