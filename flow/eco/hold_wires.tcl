# HELD WIRES
# The router moves the wires of nets beside the ones it routes, the clock trunk's among them, and neither dont-touch
# nor fixed wires stop it. Each held net therefore lends its shapes to a special wire of its own while the changed nets
# are routed, and takes its own wire back afterwards, unchanged.
proc hold_wires {nets} {
    set held {}
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net isSpecial]} continue
        set special [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via ne "NULL"} {
                    odb::dbSBox_create $special $via $x $y NONE
                } else {
                    odb::dbSBox_create $special [$shape getVia] $x $y NONE
                }
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
        odb::dbWire_detach $wire
        $net setSpecial
        lappend held [list $net $wire]
    }
    return $held
}

proc release_wires {held} {
    foreach entry $held {
        lassign $entry net wire
        foreach special [$net getSWires] {
            odb::dbSWire_destroy $special
        }
        $net clearSpecial
        if {[$net getWire] ne "NULL"} { error "held net [$net getName] was routed" }
        odb::dbWire_attach $wire $net
    }
}

# Nets held throughout, by class: every clock net (the trunk, its roots and pads, the slab pin chains and the leaves),
# every net of a spine stage, the reset distribution or a slab pin (the spine's and the corridors' buses), and every
# other net whose wire spans more than the given length in um. Returns a dict of name and class.
proc held_net_names {block length} {
    set limit [expr {$length * [$block getDbUnitsPerMicron]}]
    set names {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {[$net getSigType] eq "CLOCK"} {
            if {[string match clk_pad_slab* $name] || [string match clk_slab_root* $name]} {
                dict set names $name "slab pin chain"
            } elseif {[string match clk* $name] && ![string match clknet* $name]} {
                dict set names $name "trunk, root or pad"
            } else {
                dict set names $name "clock leaf"
            }
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [[$iterm getInst] getName]
            if {[string match {g_slab*.u_spine.*} $inst] || [string match {u_*_reset.*} $inst]
                    || [[[$iterm getInst] getMaster] getName] eq "drr_slab"} {
                dict set names $name "spine or slab bus"
                break
            }
        }
        if {[dict exists $names $name]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set box [$wire getBBox]
        if {max([$box xMax] - [$box xMin], [$box yMax] - [$box yMin]) > $limit} {
            dict set names $name "long"
        }
    }
    return $names
}

# Boxes of the new cells, widened by half a micron
proc new_cell_boxes {block new} {
    set margin [expr {[$block getDbUnitsPerMicron] / 2}]
    set boxes {}
    foreach name [dict keys $new] {
        set box [[$block findInst $name] getBBox]
        lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    return $boxes
}

proc crosses {x1 y1 x2 y2 boxes} {
    foreach box $boxes {
        lassign $box a1 b1 a2 b2
        if {$x2 >= $a1 && $x1 <= $a2 && $y2 >= $b1 && $y1 <= $b2} { return 1 }
    }
    return 0
}

# Shapes of a net's wire on the given layers that cross the boxes, as {layer x1 y1 x2 y2}
proc crossing_shapes {net layers boxes} {
    set found {}
    set wire [$net getWire]
    if {$wire eq "NULL"} { return $found }
    set box [$wire getBBox]
    if {![crosses [$box xMin] [$box yMin] [$box xMax] [$box yMax] $boxes]} { return $found }
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ni $layers} continue
        if {[crosses [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $boxes]} {
            lappend found [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $found
}

# Nets to hold while routing: every routed net but those whose low wires cross a new cell, unless always held
proc nets_to_hold {block held_names new} {
    set boxes [new_cell_boxes $block $new]
    set nets {}
    set released 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        if {![dict exists $held_names [$net getName]] && [llength [crossing_shapes $net {M1 M2 M3} $boxes]]} {
            incr released
            continue
        }
        lappend nets $net
    }
    puts "eco: [llength $nets] nets held, $released released for the router"
    return $nets
}

# LEGAL PLACES FOR NEW CELLS
# Every start cell is locked while detailed placement legalizes the new ones, and takes its own status back
# afterwards. The M1 and M2 wires of always-held nets near the new cells are placement blockages meanwhile, so no new
# cell lands under them.
proc legalize_new {block held_names new} {
    set boxes {}
    set margin [expr {20 * [$block getDbUnitsPerMicron]}]
    foreach name [dict keys $new] {
        set box [[$block findInst $name] getBBox]
        lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    set blockages {}
    foreach name [dict keys $held_names] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        foreach shape [crossing_shapes $net {M1 M2} $boxes] {
            lassign $shape layer x1 y1 x2 y2
            lappend blockages [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
        }
    }
    set statuses {}
    foreach inst [$block getInsts] {
        if {[dict exists $new [$inst getName]]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            lappend statuses $inst
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst $statuses {
        $inst setPlacementStatus PLACED
    }
    foreach blockage $blockages {
        odb::dbBlockage_destroy $blockage
    }
    puts "eco: new cells legalized beside [llength $blockages] held wire shapes"
}
