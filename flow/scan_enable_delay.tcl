# SCAN ENABLE INSERTION DELAY
# In shift scan_en may change at the mean clock arrival, so it must reach each scan flop and clock gate later than
# that pin's own clock edge plus its hold time and the uncertainty. Registers clocked late, behind a clock gate or at
# the far end of a tree, need more than the shortest way through the scan-enable buffers gives. The root is therefore
# delayed at the pin by a chain of buffers, added one at a time until every path from scan_en meets hold by the margin
# at every corner, which moves every leaf alike and leaves the leaves untouched. The shift constraints, with scan_en
# free, must be read before this is called.
proc scan_enable_hold {corners} {
    set worst {}
    foreach corner $corners {
        set path [lindex [find_timing_paths -from [get_ports scan_en] -path_delay min -corner $corner] 0]
        if {$path eq ""} {
            error "no hold path from scan_en at $corner: is it held by case analysis?"
        }
        lappend worst [get_property $path slack]
    }
    tcl::mathfunc::min {*}$worst
}

proc scan_enable_delay {cell margin limit corners} {
    set block [ord::get_db_block]
    set port [$block findBTerm scan_en]
    set pin_box [$port getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax])}]

    estimate_parasitics -placement
    set before [scan_enable_hold $corners]
    set worst $before
    set count 0
    while {$worst < $margin} {
        if {$count == $limit} {
            error [format "scan enable delay: %d cells leave hold from scan_en at %.1f ps, under %.1f" $count $worst \
                $margin]
        }
        set input [$port getNet]
        set name scan_en_delay_$count
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set output [odb::dbNet_create $block ${name}_out]
        foreach iterm [$input getITerms] {
            set load [$iterm getInst]
            set kept [$load isDoNotTouch]
            $load setDoNotTouch 0
            $iterm disconnect
            $iterm connect $output
            $load setDoNotTouch $kept
        }
        [$inst findITerm A] connect $input
        [$inst findITerm Y] connect $output
        incr count
        estimate_parasitics -placement
        set worst [scan_enable_hold $corners]
    }
    if {$count} {
        set_dont_touch [get_cells scan_en_delay_*]
    }
    puts [format "scan enable delay: %d cells of %s, worst hold from scan_en %.1f ps before and %.1f ps after" \
        $count $cell $before $worst]
    return $count
}
