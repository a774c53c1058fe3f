# SCAN ENABLE TREE
# scan_en reaches every top scan flop, every clock gate and the eight slab pins, unregistered, from its pin at the south
# middle. A trunk of repeaters runs along the bottom of the spine both ways from the pin, no segment longer than
# se_segment. Every slab pin gets a branch of its own from the nearest trunk node, and the flops and gates of each
# trunk segment get a branch buffer at that node, under which the loads are cut by location into clusters.
#
# The tree is held constant in func and mbist, where the layout tool's repair runs and sees no slew on it, and toggles
# only in shift. Its sizes therefore follow sign-off's timer at SS: a leaf drives at most se_leaf_loads pins, any other
# node at most se_fanout buffers, which keeps every slew under three quarters of the 320 ps limit.
set se_segment 80.0
set se_leaf_loads 20
set se_fanout 8
set se_trunk_cell BUFx16f_ASAP7_75t_L
set se_branch_cell BUFx12f_ASAP7_75t_L
set se_node_cell BUFx6f_ASAP7_75t_L
set se_leaf_cell BUFx4f_ASAP7_75t_L
set se_slab_cell BUFx4f_ASAP7_75t_L
set se_trunk_y 2.16

set block [ord::get_db_block]
set se_count 0

proc se_um {dbu} {
    ord::dbu_to_microns $dbu
}

proc se_buffer {cell x y input} {
    global block se_count
    set name scan_en_buf_$se_count
    incr se_count
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    if {$input ne ""} {
        [$inst findITerm A] connect $input
    }
    set output [odb::dbNet_create $block ${name}_out]
    [$inst findITerm Y] connect $output
    return $inst
}

proc se_output {inst} {
    [$inst findITerm Y] getNet
}

# ROOT
# The port buffer's output is the root where one exists.
set root [[$block findBTerm scan_en] getNet]
set port_box [[$block findBTerm scan_en] getBBox]
set root_x [se_um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
foreach iterm [$root getITerms] {
    set inst [$iterm getInst]
    if {[llength [$root getITerms]] == 1 && [string match BUF* [[$inst getMaster] getName]]} {
        set root [[$inst findITerm Y] getNet]
    }
}

# LOADS
# Synthesis and the first repair may have buffered scan_en already. Those buffers are taken out, and every pin behind
# them becomes a load of the new tree.
proc se_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match INV* $master]} {
            error "scan_en passes an inverter at [$inst getName]"
        }
        $iterm disconnect
        if {[string match BUF* $master]} {
            set output [[$inst findITerm Y] getNet]
            lappend loads {*}[se_loads $output]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            continue
        }
        lassign [$iterm getAvgXY] found x y
        lappend loads [list [se_um $x] [se_um $y] $iterm]
    }
    return $loads
}
set loads [se_loads $root]

# TRUNK
# Nodes at most se_segment apart from the root to each end of the die. Each node is {x net}.
set die_width [se_um [[$block getDieArea] xMax]]
set nodes [list [list $root_x $root]]
foreach end [list 0.0 $die_width] {
    set steps [expr {int(ceil(abs($end - $root_x) / $se_segment))}]
    set net $root
    for {set i 1} {$i <= $steps} {incr i} {
        set x [expr {$root_x + ($end - $root_x) * ($i - 0.5) / $steps}]
        set net [se_output [se_buffer $se_trunk_cell $x $se_trunk_y $net]]
        lappend nodes [list $x $net]
    }
}

proc nearest_node {x} {
    global nodes
    set best [lindex $nodes 0]
    foreach node $nodes {
        if {abs([lindex $node 0] - $x) < abs([lindex $best 0] - $x)} {
            set best $node
        }
    }
    return $best
}

# CLUSTERS
# Items are {x y object}. The set is cut at the median of its longer side until no part holds more than limit.
proc clusters {items limit} {
    if {[llength $items] <= $limit} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set items [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
    set half [expr {[llength $items] / 2}]
    concat [clusters [lrange $items 0 [expr {$half - 1}]] $limit] [clusters [lrange $items $half end] $limit]
}

proc centre {items} {
    set count [llength $items]
    list [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 0}]] / $count}] \
        [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / $count}]
}

# A buffer of the given cell at the centre of each cluster drives it. Returns the buffers' inputs as items.
proc drive {groups cell} {
    set inputs {}
    foreach group $groups {
        lassign [centre $group] x y
        set inst [se_buffer $cell $x $y ""]
        foreach item $group {
            [lindex $item 2] connect [se_output $inst]
        }
        lappend inputs [list $x $y [$inst findITerm A]]
    }
    return $inputs
}

# BRANCHES
set by_node {}
foreach load $loads {
    lassign $load x y iterm
    set node [nearest_node $x]
    if {[[[$iterm getInst] getMaster] getName] eq "drr_slab"} {
        # The slab's own branch, right under its pin.
        $iterm connect [se_output [se_buffer $se_slab_cell $x [expr {$y - 1.5}] [lindex $node 1]]]
        continue
    }
    dict lappend by_node [lindex $node 0] $load
}
set leaves 0
dict for {node_x node_loads} $by_node {
    set items [drive [clusters $node_loads $se_leaf_loads] $se_leaf_cell]
    incr leaves [llength $items]
    while {[llength $items] > $se_fanout} {
        set items [drive [clusters $items $se_fanout] $se_node_cell]
    }
    set node_net [lindex [nearest_node $node_x] 1]
    set branch [se_output [se_buffer $se_branch_cell $node_x [expr {$se_trunk_y + 1.0}] $node_net]]
    foreach item $items {
        [lindex $item 2] connect $branch
    }
}

# The tree keeps its sizes and shape through repair.
set se_cells [get_cells scan_en_buf_*]
set_dont_touch $se_cells
puts [format "scan enable tree: %d loads, %d trunk nodes, %d leaves, %d buffers" [llength $loads] [llength $nodes] \
    $leaves $se_count]
