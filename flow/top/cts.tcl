read_db build/drr_top/3_place.odb
source flow/top/corners.tcl
read_sdc constraints/drr_top.func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
if {[file exists tools/top_place.tcl]} {
    source tools/top_place.tcl
}

# The platform's clock wire value is an average over the lower layers. The top's clock nets run on M4 to M7, so they
# are estimated as M5, which has under half that resistance.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set reports build/drr_top/reports
file mkdir $reports

proc microns {dbu} {
    ord::dbu_to_microns $dbu
}

proc pin_x {iterm} {
    set box [$iterm getBBox]
    microns [expr {([$box xMin] + [$box xMax]) / 2}]
}

# SLAB CLOCK PINS
set slab_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "drr_slab"} continue
    regexp {g_slab\\?\[(\d+)\\?\]} [$inst getName] -> k
    dict set slab_pins $k [$inst findITerm clk]
}
set slab_pins [lsort -integer -stride 2 -index 0 $slab_pins]
set taps [dict size $slab_pins]

# TRUNK
# The trunk runs along the spine below the stage bands. Each branch is cut into equal segments of at most 85 um, and
# every segment ends in a buffer, so the eight ways from the port to the taps pass the same cells and wire lengths.
set trunk_cell BUFx16f_ASAP7_75t_L
set trunk_y 12.15
set segment 85.0

proc add_clock_buffer {name cell x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $output
}

proc add_branch {name input from_x to_x} {
    set count [expr {max(1, int(ceil(abs($to_x - $from_x) / $::segment)))}]
    for {set i 1} {$i <= $count} {incr i} {
        set x [expr {$from_x + $i * ($to_x - $from_x) / $count}]
        set input [add_clock_buffer ${name}_$i $::trunk_cell $x $::trunk_y $input]
    }
    return $input
}

set clk [$block findNet clk]
set sinks [lmap iterm [$clk getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
}]

# The spare flops are dont-touch, which also bars moving their clock pins, so the mark is lifted for that and set
# again once every sink hangs from its root. They join no unit and no root: once the trees are built, each group's
# flops take the nearest leaf of a direct root, so that they shift no tree and no balance (with a unit of their own
# under each tap, the spine's hold cells rose from 152 to 657, run revb-top-1).
set spare_clocks [lmap iterm $sinks {
    if {![string match spare_* [[$iterm getInst] getName]]} continue
    set iterm
}]
set sinks [lmap iterm $sinks {
    if {[string match spare_* [[$iterm getInst] getName]]} continue
    set iterm
}]
set held [lmap iterm [concat $sinks $spare_clocks] {
    set inst [$iterm getInst]
    if {![$inst isDoNotTouch]} continue
    $inst setDoNotTouch 0
    set inst
}]
foreach iterm [concat $sinks $spare_clocks] {
    $iterm disconnect
}

# Nodes of the binary tree: level 3 are the taps, each level above lies midway between its two children.
dict for {k pin} $slab_pins {
    dict set nodes 3 $k [pin_x $pin]
}
for {set level 2} {$level >= 0} {incr level -1} {
    set below [dict get $nodes [expr {$level + 1}]]
    for {set i 0} {$i < [dict size $below] / 2} {incr i} {
        dict set nodes $level $i [expr {([dict get $below [expr {2 * $i}]] + [dict get $below [expr {2 * $i + 1}]]) / 2}]
    }
}

set root_x [dict get $nodes 0 0]
dict set node_nets 0 0 [add_clock_buffer clk_trunk_root $trunk_cell $root_x $trunk_y $clk]
for {set level 1} {$level <= 3} {incr level} {
    dict for {i x} [dict get $nodes $level] {
        set parent [expr {$i / 2}]
        set input [dict get $node_nets [expr {$level - 1}] $parent]
        set parent_x [dict get $nodes [expr {$level - 1}] $parent]
        dict set node_nets $level $i [add_branch clk_trunk_${level}_$i $input $parent_x $x]
    }
}

# ROOTS
# A root is where a tree of top registers starts. Each tap is a root, and drives two roots of its own, one for its
# slab's clock pin and one for the top registers that hang from it, so that either can be delayed alone. A unit whose
# clock sinks span more than the distance between taps hangs from the level-2 branch point nearest its mean place,
# which lies one trunk stage earlier and nearer its middle (the path scale spans 333 um, and hung from tap 6 its tree
# was the latest of the top by 50 ps, run tree-before). Below the top root of each root, the registers that no clock
# gate drives get a direct root, and the clock gates a gate root, so that a pad before either serves the whole group.
set tap_nets [dict get $node_nets 3]
set pitch [expr {[dict get $nodes 3 1] - [dict get $nodes 3 0]}]

proc unit_of {inst} {
    set name [$inst getName]
    if {[regexp {^g_slab\\?\[(\d+)\\?\]\.u_spine\.} $name -> k]} {
        return "stage $k"
    }
    if {[regexp {^([^.]+)\.} $name -> unit]} {
        return $unit
    }
    return $name
}

proc nearest {level x} {
    set best 0
    set distance inf
    dict for {i node_x} [dict get $::nodes $level] {
        if {abs($x - $node_x) < $distance} {
            set distance [expr {abs($x - $node_x)}]
            set best $i
        }
    }
    return $best
}

set places {}
set heights {}
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "drr_slab"} continue
    lassign [$inst getLocation] x y
    dict lappend places [unit_of $inst] [microns $x]
    dict lappend heights [unit_of $inst] [microns $y]
}

# Each spine stage hangs from the tap of its slab; another unit from the nearest tap, or the nearest level-2 branch
# point if it spans more than a tap's pitch.
# A unit whose sinks' middle stands farther north of the trunk than FAR_UNIT_DISTANCE, in an end corridor, hangs from
# a top root of its own at its tap. Its trees are the latest of the top, and under the tap's shared root they pulled every other group of the
# tap after them, the west port's capture registers too, which then needed more hold cells (runs tree-7 and tree-8).
set unit_roots {}
dict for {unit xs} $places {
    set mean [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set ys [dict get $heights $unit]
    set height [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    if {[regexp {^stage (\d+)$} $unit -> k]} {
        dict set unit_roots $unit $k
    } elseif {$span > $::env(BRANCH_SPAN_TAPS) * $pitch} {
        dict set unit_roots $unit n[nearest 2 $mean]
    } else {
        set k [nearest 3 $mean]
        set distance [expr {abs($height - $trunk_y)}]
        dict set unit_roots $unit [expr {$distance > $::env(FAR_UNIT_DISTANCE) ? "${k}f" : $k}]
    }
}

# Roots in use: every tap, and the branch points that a unit hangs from.
# The slab root hangs from the tap's own cell. A top root hangs from the wire into that cell, one cell earlier, since
# the top's trees are deeper than the slab pin's path by more than a cell at every root (cts.groups.rpt of run
# tree-1).
proc cell_input {net} {
    [[[$net getFirstOutput] getInst] findITerm A] getNet
}
set roots {}
dict for {k tap_net} $tap_nets {
    dict set roots $k [list [dict get $nodes 3 $k] $tap_net [cell_input $tap_net]]
}
foreach root [lsort -unique [dict values $unit_roots]] {
    if {[regexp {^(\d+)f$} $root -> k]} {
        dict set roots $root [dict get $roots $k]
    }
    if {[regexp {^n(\d+)$} $root -> i]} {
        set net [dict get $node_nets 2 $i]
        dict set roots $root [list [dict get $nodes 2 $i] $net [cell_input $net]]
    }
}

set spine_nets {}
set direct_nets {}
set gate_nets {}
dict for {root place} $roots {
    lassign $place x slab_input top_input
    if {[dict exists $slab_pins $root]} {
        [dict get $slab_pins $root] connect [add_clock_buffer clk_slab_root_$root $trunk_cell $x $trunk_y $slab_input]
    }
    set spine_net [add_clock_buffer clk_spine_root_$root $trunk_cell $x $trunk_y $top_input]
    dict set spine_nets $root $spine_net
    dict set direct_nets $root [add_clock_buffer clk_direct_root_$root $trunk_cell $x $trunk_y $spine_net]
}

set report [open $reports/cts.taps.rpt w]
dict for {unit root} [lsort -stride 2 -index 0 $unit_roots] {
    set xs [dict get $places $unit]
    set kind [expr {[string match n* $root] ? "branch point [string range $root 1 end]" : "tap $root"}]
    if {[regexp {^(\d+)f$} $root -> k]} {
        set kind "tap $k, own root"
    }
    set ys [dict get $heights $unit]
    puts $report [format "%-24s %-16s sinks %5d  x %7.1f to %7.1f um, mean y %6.1f um" $unit $kind [llength $xs] \
        [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
close $report

# A unit with many clock gates gives them a gate root of their own under the top root, so that a pad before it serves
# them all. The other gates of a root share one gate root, so that units that pass data to each other keep a common
# point low in the tree (with a gate root for each unit, the receive unit's head to the loader took 194 hold cells
# behind a common point at the top root, run tree-5).
set gate_counts {}
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        dict incr gate_counts [unit_of $inst]
    }
}
proc gate_group {unit} {
    if {[dict get $::gate_counts $unit] >= $::env(GATE_ROOT_MIN_GATES)} {
        return $unit
    }
    return "shared [dict get $::unit_roots $unit]"
}
set gates {}
set gate_roots {}
dict for {root place} $roots {
    dict set gates $root {}
}
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "drr_slab"} continue
    set root [dict get $unit_roots [unit_of $inst]]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set unit [gate_group [unit_of $inst]]
        if {![dict exists $gate_roots $unit]} {
            set name clk_gate_root_${root}_[dict size $gate_roots]
            dict set gate_nets $name [add_clock_buffer $name $trunk_cell [lindex [dict get $roots $root] 0] $trunk_y \
                [dict get $spine_nets $root]]
            dict set gate_roots $unit $name
        }
        $iterm connect [dict get $gate_nets [dict get $gate_roots $unit]]
        dict lappend gates $root [list [$inst getName] [dict get $gate_roots $unit]]
    } else {
        $iterm connect [dict get $direct_nets $root]
    }
}
foreach inst $held {
    $inst setDoNotTouch 1
}
detailed_placement

# TREES UNDER THE ROOTS
# Only the nets behind the direct and gate roots and the clock gates are built, so the trunk stays as placed. Their
# cells are those of the slab's own tree, so that top and slab registers move alike from corner to corner.
set tree_cell BUFx12_ASAP7_75t_L
set tree_nets [lmap net [concat [dict values $direct_nets] [dict values $gate_nets]] {$net getName}]
dict for {root members} $gates {
    foreach member $members {
        lappend tree_nets [[[[$block findInst [lindex $member 0]] findITerm GCLK] getNet] getName]
    }
}
clock_tree_synthesis -clk_nets $tree_nets -root_buf $tree_cell -buf_list $tree_cell

# SPARE FLOPS ON THE NEAREST DIRECT LEAF
set leaves {}
foreach net [$block getNets] {
    if {![string match clknet_leaf_*_clk_direct_root_* [$net getName]]} continue
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    lappend leaves $net $x $y
}
if {![llength $leaves]} { error "no leaf of a direct root for the spare flops" }
foreach iterm $spare_clocks {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set best ""
    foreach {net leaf_x leaf_y} $leaves {
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    $inst setDoNotTouch 0
    $iterm connect $best
    $inst setDoNotTouch 1
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# BALANCE TO THE SLAB'S REGISTERS
# The slab's registers are clocked at its pin plus the insertion delay of its timing model. The tree builder does not
# count the delay of a clock gate and its own tree, so each group of a root (its direct registers, or a clock gate's)
# is delayed by pads until it meets the latest group of the root: first the gate root, by the least that its gates
# need, then each gate by the rest. Then either the slab pins or each root's top root are delayed, so that the top's
# registers, the slab's registers and every other root meet. This is done at FF, where hold between top and slab is
# closest.

# The model gives the earliest and latest insertion as tables over the slew at the clock pin. Both are read at the
# pin's own slew and averaged.
proc model_insertion {library slew} {
    set file [open $library]
    set text [read $file]
    close $file
    set delays {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        set pattern [string cat "timing_type : $type;" {\s*cell_rise\(([a-z_0-9]+)\) \{\s*values\("([-0-9.,]+)"\)}]
        if {![regexp $pattern $text -> template values]} {
            continue
        }
        set values [split $values ,]
        if {$template eq "scalar"} {
            lappend delays [lindex $values 0]
            continue
        }
        regexp [string cat "lu_table_template\\($template\\) " {\{[^\}]*index_1\("([-0-9.,]+)"\)}] $text -> index
        set index [split $index ,]
        set i 0
        while {$i < [llength $index] - 2 && $slew > [lindex $index [expr {$i + 1}]]} {
            incr i
        }
        lassign [lrange $index $i $i+1] x0 x1
        lassign [lrange $values $i $i+1] y0 y1
        lappend delays [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
    if {![llength $delays]} {
        return 0.0
    }
    expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}
}

proc arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
    expr {($early + $late) / 2}
}

proc mean_arrival {pins corner} {
    set times [lmap pin $pins {arrival $pin $corner}]
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

proc tap_registers {net} {
    set pins {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set output [get_pins -quiet -of_objects $cell -filter "direction == output"]
        if {[llength $output] == 1 && [regexp {^(BUF|INV|ICG|CKINV)} [get_property $cell ref_name]]} {
            lappend pins {*}[tap_registers [get_nets -of_objects $output]]
        } else {
            lappend pins $pin
        }
    }
    return $pins
}

set slab_clock_pins [dict map {k iterm} $slab_pins {get_pins [[$iterm getInst] getName]/clk}]
set root_registers [dict map {root net} $spine_nets {tap_registers [get_nets [$net getName]]}]

# Slab registers of each tap: its pin's arrival plus the model's insertion at the pin's slew.
proc slab_arrivals {corner} {
    dict map {k pin} $::slab_clock_pins {
        set slew [get_property $pin slew_max_rise]
        expr {[arrival $pin $corner] + [model_insertion $::env(SLAB_VIEW_DIR)/drr_slab_$corner.lib $slew]}
    }
}

# A root's aim: its own slab's registers, or for a branch point the mean of its two taps' slab registers.
proc root_aim {root slabs} {
    if {[regexp {^(\d+)f$} $root -> k]} {
        return [dict get $slabs $k]
    }
    if {[regexp {^n(\d+)$} $root -> i]} {
        return [expr {([dict get $slabs [expr {2 * $i}]] + [dict get $slabs [expr {2 * $i + 1}]]) / 2}]
    }
    dict get $slabs $root
}

# A pad adds about 12 ps at FF, and each round adds as many pads as a gap holds.
set balance_corner FF
set pad_cell BUFx2_ASAP7_75t_L
set pad_delay 12.0
set pad_count 0

proc add_pads {pin name count} {
    global pad_cell
    set inst [[ord::get_db_block] findInst [lindex [split $pin /] 0]]
    lassign [$inst getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell $pad_cell -load_pins [get_pins $pin] -location [list [microns $x] [microns $y]] \
            -buffer_name $name -net_name $name
    }
    incr ::pad_count $count
}

proc pads_for {gap} {
    expr {max(0, int(round($gap / $::pad_delay)))}
}

# The groups of a root: its direct registers, and each clock gate's with the gate root that it shares.
set groups {}
dict for {root direct_net} $direct_nets {
    set root_groups [list [list clk_direct_root_$root/A [tap_registers [get_nets [$direct_net getName]]] {}]]
    foreach member [dict get $gates $root] {
        lassign $member name gate_root
        set registers [tap_registers [get_nets -of_objects [get_pins $name/GCLK]]]
        if {[llength $registers]} {
            lappend root_groups [list $name/CLK $registers $gate_root]
        }
    }
    dict set groups $root $root_groups
}

# The groups before any pad, for the record.
set report [open $reports/cts.groups.rpt w]
puts $report [format "%-5s %-48s %9s %9s %9s" root group registers mean_ps latest_ps]
dict for {root root_groups} $groups {
    foreach group $root_groups {
        set times [lmap register [lindex $group 1] {arrival $register $balance_corner}]
        puts $report [format "%-5s %-48s %9d %9.1f %9.1f" $root [lindex $group 0] [llength $times] \
            [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
    }
}
set slabs [slab_arrivals $balance_corner]
dict for {k slab} $slabs {
    puts $report [format "%-5s %-48s %9s %9.1f" $k "slab registers" - $slab]
}
close $report

for {set round 0} {$round < 3} {incr round} {
    set padded 0
    dict for {root root_groups} $groups {
        set means [lmap group $root_groups {mean_arrival [lindex $group 1] $balance_corner}]
        set latest [tcl::mathfunc::max {*}$means]
        set needs [lmap mean $means {pads_for [expr {$latest - $mean}]}]
        # A unit's gates share the least that any of them needs, before their gate root.
        set shared {}
        foreach group $root_groups need $needs {
            set gate_root [lindex $group 2]
            if {$gate_root eq ""} continue
            if {![dict exists $shared $gate_root] || $need < [dict get $shared $gate_root]} {
                dict set shared $gate_root $need
            }
        }
        dict for {gate_root pads} $shared {
            add_pads $gate_root/A clk_pad_gate_${root}_ $pads
            incr padded $pads
        }
        foreach group $root_groups need $needs {
            set gate_root [lindex $group 2]
            set pads [expr {$gate_root eq "" ? $need : $need - [dict get $shared $gate_root]}]
            add_pads [lindex $group 0] clk_pad_group_${root}_ $pads
            incr padded $pads
        }
    }
    detailed_placement
    estimate_parasitics -placement
    if {!$padded} break
}

# Then the slab pins all together, by the gap from the slab registers' mean to the latest root, and each root's top
# root by what remains to its aim.
set slabs [slab_arrivals $balance_corner]
set slab_mean [expr {[tcl::mathop::+ {*}[dict values $slabs]] / [dict size $slabs]}]
# The roots of far units do not set the slab pins' pads: they stay late where they are late.
set spine_latest [tcl::mathfunc::max {*}[lmap {root registers} $root_registers {
    if {[string match *f $root]} continue
    mean_arrival $registers $balance_corner
}]]
set slab_pads [pads_for [expr {$spine_latest - $slab_mean}]]
foreach k [dict keys $slab_pins] {
    add_pads clk_slab_root_$k/A clk_pad_slab_${k}_ $slab_pads
}
for {set round 0} {$round < 3} {incr round} {
    detailed_placement
    estimate_parasitics -placement
    set slabs [slab_arrivals $balance_corner]
    set padded 0
    dict for {root registers} $root_registers {
        set pads [pads_for [expr {[root_aim $root $slabs] - [mean_arrival $registers $balance_corner]}]]
        add_pads clk_spine_root_$root/A clk_pad_spine_${root}_ $pads
        incr padded $pads
    }
    if {!$padded} break
}
detailed_placement
estimate_parasitics -placement

# Repair must neither size nor remove the trunk, the roots or the pads.
set_dont_touch [get_cells {clk_trunk_* clk_slab_root_* clk_spine_root_* clk_direct_root_* clk_gate_root_* clk_pad_*}]

# TREE REPORT
proc write_tree_report {path} {
    global slab_clock_pins root_registers pad_count
    set report [open $path w]
    puts $report "pad buffers $pad_count"
    foreach corner {SS TT FF} {
        set pins [dict map {k pin} $slab_clock_pins {arrival $pin $corner}]
        set skew [expr {[tcl::mathfunc::max {*}[dict values $pins]] - [tcl::mathfunc::min {*}[dict values $pins]]}]
        puts $report [format "\n%s slab pin skew %.1f ps" $corner $skew]
        puts $report [format "%-6s %4s %9s %15s %14s %9s %9s %9s" corner root slab_pin slab_registers \
            top_registers top-slab earliest latest]
        set slabs [slab_arrivals $corner]
        dict for {root registers} $root_registers {
            set times [lmap register $registers {arrival $register $corner}]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set aim [root_aim $root $slabs]
            set pin [expr {[dict exists $pins $root] ? [format %.1f [dict get $pins $root]] : "-"}]
            puts $report [format "%-6s %4s %9s %15.1f %14.1f %9.1f %9.1f %9.1f" $corner $root $pin $aim $mean \
                [expr {$mean - $aim}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
        }
    }
    close $report
}
write_tree_report $reports/cts.tree.rpt

# SCAN ENABLE
# The root of the scan-enable tree is delayed against the built clock tree, with scan_en free as in shift.
set ::clock_tree_built 1
source flow/top/port_reference.tcl
source flow/scan_enable_delay.tcl
unset_case_analysis [get_ports scan_en]
read_port_sdc shift
scan_enable_delay $::env(SCAN_ENABLE_CELL) $::env(SCAN_ENABLE_MARGIN) 8 {SS TT FF}
global_connect

# WEST INPUT DELAY
# Every west data input reaches a skid register through its input buffer alone and a head register through the skid
# multiplexer, both against the derates on two whole clock paths, since the port budgets count from the register
# nearest the mean arrival. One hold-delay cell between the pin and its input buffer covers both registers, where hold
# repair padded each of them (run hold-route-8).
foreach port [get_ports $::env(PORT_DELAY_PORTS)] {
    set bterm [$block findBTerm [get_full_name $port]]
    set box [$bterm getBBox]
    set loads [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]
    insert_buffer -buffer_cell $::env(PORT_DELAY_CELL) -load_pins $loads \
        -location [list [microns [expr {[$box xMin] + 200}]] [microns [$box yMin]]] -buffer_name hold_port -net_name hold_port
}
detailed_placement

# The ports' own buffers and the hold-delay cells stay: setup repair at this stage took out both on four west inputs,
# which then met logic with no buffer between, against sign-off's rule (run tree-10).
set_dont_touch [get_cells {input* output* hold_port*}]

# TIMING REPAIR BEHIND THE TREE
# Port budgets count from the registers nearest the mean arrival, so the constraints are read again now that it is known.
set ::clock_tree_built 1
source flow/top/port_reference.tcl
read_port_sdc func
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
# Hold repair alone may take the hold-delay cells, which are slower than a buffer of their area.
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(HOLD_CELLS)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_tree_report $reports/cts.tree.rpt
set report [open $reports/cts.tree.rpt a]
puts $report "hold buffers [llength [get_cells -quiet hold*]]"
close $report

write_db build/drr_top/4_cts.odb
write_def build/drr_top/4_cts.def
