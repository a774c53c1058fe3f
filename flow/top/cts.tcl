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
foreach iterm $sinks {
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

# TAPS
# Each tap drives two roots, one for its slab's clock pin and one for the tree of the top registers beside that slab,
# so that either can be delayed alone. Below the top root, the registers that no clock gate drives get a root of their
# own.
set tap_nets [dict get $node_nets 3]
set spine_nets {}
set direct_nets {}
dict for {k tap_net} $tap_nets {
    set x [dict get $nodes 3 $k]
    [dict get $slab_pins $k] connect [add_clock_buffer clk_slab_root_$k $trunk_cell $x $trunk_y $tap_net]
    set spine_net [add_clock_buffer clk_spine_root_$k $trunk_cell $x $trunk_y $tap_net]
    lappend spine_nets $spine_net
    lappend direct_nets [add_clock_buffer clk_direct_root_$k $trunk_cell $x $trunk_y $spine_net]
}

# A unit's registers talk mostly among themselves, so every unit hangs from one tap, the one nearest the mean place of
# its clock sinks. Each spine stage hangs from the tap of its slab. Split by place alone, the path scale spanned three
# taps and its pipeline paths crossed two tap boundaries (run hold-before).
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

proc nearest_tap {x} {
    set k 0
    while {$k < $::taps - 1 && $x >= [lindex $::bounds $k]} {
        incr k
    }
    return $k
}

set bounds {}
for {set k 1} {$k < $taps} {incr k} {
    lappend bounds [expr {([dict get $nodes 3 [expr {$k - 1}]] + [dict get $nodes 3 $k]) / 2}]
}
set places {}
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "drr_slab"} continue
    dict lappend places [unit_of $inst] [microns [lindex [$inst getLocation] 0]]
}
set unit_taps {}
dict for {unit xs} $places {
    if {[regexp {^stage (\d+)$} $unit -> k]} {
        dict set unit_taps $unit $k
    } else {
        dict set unit_taps $unit [nearest_tap [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]]
    }
}
set report [open $reports/cts.taps.rpt w]
dict for {unit k} [lsort -stride 2 -index 0 $unit_taps] {
    set xs [dict get $places $unit]
    puts $report [format "%-24s tap %d  sinks %5d  x %7.1f to %7.1f um" $unit $k [llength $xs] \
        [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}
close $report

set gates [lrepeat $taps {}]
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "drr_slab"} continue
    set k [dict get $unit_taps [unit_of $inst]]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $iterm connect [lindex $spine_nets $k]
        lset gates $k [concat [lindex $gates $k] [list [$inst getName]]]
    } else {
        $iterm connect [lindex $direct_nets $k]
    }
}
detailed_placement

# TREES UNDER THE TAPS
# Only the nets behind the top roots and the clock gates are built, so the trunk stays as placed. Their cells are those
# of the slab's own tree, so that top and slab registers move alike from corner to corner.
set tree_cell BUFx12_ASAP7_75t_L
set tree_nets [lmap net [concat $spine_nets $direct_nets] {$net getName}]
foreach names $gates {
    foreach name $names {
        lappend tree_nets [[[[$block findInst $name] findITerm GCLK] getNet] getName]
    }
}
clock_tree_synthesis -clk_nets $tree_nets -root_buf $tree_cell -buf_list $tree_cell
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# BALANCE TO THE SLAB'S REGISTERS
# The slab's registers are clocked at its pin plus the insertion delay of its timing model. The tree builder does not
# count the delay of a clock gate and its own tree, so each gate and each direct root is first delayed by a chain of
# pads until its registers meet the latest group of the tap. Then either the slab's pin or the top root is delayed at
# each tap, so that the top's registers, the slab's registers and every other tap meet. This is done at FF, where hold
# between top and slab is closest.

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

set slab_clock_pins [dict values [dict map {k iterm} $slab_pins {get_pins [[$iterm getInst] getName]/clk}]]
set spine_registers {}
foreach net $spine_nets {
    lappend spine_registers [tap_registers [get_nets [$net getName]]]
}

proc tap_arrivals {corner} {
    global slab_clock_pins spine_registers
    set arrivals {}
    foreach pin $slab_clock_pins registers $spine_registers {
        set slew [get_property $pin slew_max_rise]
        set insertion [model_insertion $::env(SLAB_VIEW_DIR)/drr_slab_$corner.lib $slew]
        set times [lmap register $registers {arrival $register $corner}]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        lappend arrivals [list [expr {[arrival $pin $corner] + $insertion}] $mean $insertion \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
    return $arrivals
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

# Each group of a tap is its pad pin and its registers.
set groups {}
foreach k [dict keys $tap_nets] direct_net $direct_nets names $gates {
    set tap_groups [list [list clk_direct_root_$k/A [tap_registers [get_nets [$direct_net getName]]]]]
    foreach name $names {
        set registers [tap_registers [get_nets -of_objects [get_pins $name/GCLK]]]
        if {[llength $registers]} {
            lappend tap_groups [list $name/CLK $registers]
        }
    }
    lappend groups $tap_groups
}

for {set round 0} {$round < 3} {incr round} {
    set padded 0
    foreach k [dict keys $tap_nets] tap_groups $groups {
        set means [lmap group $tap_groups {
            set times [lmap register [lindex $group 1] {arrival $register $balance_corner}]
            expr {[tcl::mathop::+ {*}$times] / [llength $times]}
        }]
        set latest [tcl::mathfunc::max {*}$means]
        foreach group $tap_groups mean $means {
            set pads [pads_for [expr {$latest - $mean}]]
            add_pads [lindex $group 0] clk_pad_group_$k $pads
            incr padded $pads
        }
    }
    detailed_placement
    estimate_parasitics -placement
    if {!$padded} break
}

set arrivals [tap_arrivals $balance_corner]
set slab_mean [expr {[tcl::mathop::+ {*}[lmap pair $arrivals {lindex $pair 0}]] / [llength $arrivals]}]
set spine_latest [tcl::mathfunc::max {*}[lmap pair $arrivals {lindex $pair 1}]]
set slab_pads [pads_for [expr {$spine_latest - $slab_mean}]]
foreach k [dict keys $tap_nets] {
    add_pads clk_slab_root_$k/A clk_pad_slab_$k $slab_pads
}
for {set round 0} {$round < 3} {incr round} {
    detailed_placement
    estimate_parasitics -placement
    set padded 0
    foreach k [dict keys $tap_nets] pair [tap_arrivals $balance_corner] {
        lassign $pair slab spine
        set pads [pads_for [expr {$slab - $spine}]]
        add_pads clk_spine_root_$k/A clk_pad_spine_$k $pads
        incr padded $pads
    }
    if {!$padded} break
}
detailed_placement
estimate_parasitics -placement

# Repair must neither size nor remove the trunk, the tap roots or the pads.
set_dont_touch [get_cells {clk_trunk_* clk_slab_root_* clk_spine_root_* clk_direct_root_* clk_pad_*}]

# TREE REPORT
proc write_tree_report {path} {
    global slab_clock_pins pad_count
    set report [open $path w]
    puts $report "pad buffers $pad_count"
    foreach corner {SS TT FF} {
        set pins [lmap pin $slab_clock_pins {arrival $pin $corner}]
        set skew [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}]
        puts $report [format "\n%s slab pin skew %.1f ps" $corner $skew]
        puts $report [format "%-6s %4s %9s %10s %15s %14s %9s %9s %9s" corner tap slab_pin insertion slab_registers \
            top_registers top-slab earliest latest]
        set k 0
        foreach pair [tap_arrivals $corner] pin $pins {
            lassign $pair slab spine insertion earliest latest
            puts $report [format "%-6s %4d %9.1f %10.1f %15.1f %14.1f %9.1f %9.1f %9.1f" $corner $k $pin $insertion $slab \
                $spine [expr {$spine - $slab}] $earliest $latest]
            incr k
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
