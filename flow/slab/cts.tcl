# CORNERS
# Setup is repaired at SS and hold at every corner, so all three are loaded.
define_corners SS TT FF
foreach corner {SS TT FF} {
    foreach library [concat $::env(${corner}_LIBS) $::env(MACRO_LIBS)] {
        read_liberty -corner $corner $library
    }
}
read_db $::env(STAGE_IN)
source flow/slab/strict_sdc.tcl
read_sdc $::env(STAGE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source flow/slab/checks.tcl

# MACRO CLOCK PINS
# The tree builder would put the macros on a tree of their own, far ahead of the registers, so their clock pins leave
# the clock net here and get a branch of their own once the register tree stands.
set block [ord::get_db_block]
set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
}]
foreach macro $macros {
    [$macro findITerm clk] disconnect
}

# CLOCK TREE
# Clock wires are estimated on M5, where the trunks are routed, rather than at the platform's 51 ohm/um.
set_wire_rc -clock -layer M5
set clock_buffer BUFx12_ASAP7_75t_L

# Options that only the layout tool knows stand in a hook beside its other files, which is read where present.
set tree_options {}
if {[file exists tools/slab_cts.tcl]} {
    source tools/slab_cts.tcl
}
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer {*}$tree_options
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
estimate_parasitics -placement

# MACRO CLOCK BRANCH
# The macro clock pins lie at the outer end of each pin channel, some 42 um from the rows, so a macro cannot be
# clocked ahead of the registers from inside the tree. Each facing pair of macros gets one buffer at the mouth of its
# channel, fed from the root net, and the register tree is moved behind one more buffer whose size sets the lead.
proc pin_name {iterm} {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
}

# Mean of the early and late rising arrivals, as the port budgets take them
proc mean_arrival {pins corner} {
    set total 0.0
    foreach pin $pins {
        with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_pins $pin]]
        if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "no clock arrives at $pin" }
        set total [expr {$total + ($early + $late) / 2}]
    }
    expr {$total / [llength $pins]}
}

set root_loads [[$block findNet clk] getITerms]
if {[llength $root_loads] != 1} { error "the clock pin drives [llength $root_loads] pins, not the root buffer alone" }
set root [[lindex $root_loads 0] getInst]
set root_net [[$root findITerm Y] getNet]
set register_loads [lmap iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    pin_name $iterm
}]

set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set pairs {}
foreach macro $macros {
    regexp {g_bank\\?\[(\d)\\?\]\.u_bank\.g_macro\\?\[(\d)\\?\]} [$macro getName] -> bank index
    dict lappend pairs ${bank}_[expr {$index / 2}] $macro
}
set macro_pins {}
dict for {pair paired} $pairs {
    set x 0
    foreach macro $paired {
        set pin [[$macro findITerm clk] getBBox]
        incr x [expr {([$pin xMin] + [$pin xMax]) / 2 / [llength $paired]}]
    }
    set box [[lindex $paired 0] getBBox]
    set y [expr {[$box yMin] > $middle ? [$box yMin] - 2000 : [$box yMax] + 2000}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] macro_clock_buffer_$pair]
    set net [odb::dbNet_create $block macro_clock_$pair]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm Y] connect $net
    foreach macro $paired {
        [$macro findITerm clk] connect $net
        lappend macro_pins [pin_name [$macro findITerm clk]]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# The register tree hangs on a strong buffer, and the small buffer ahead of it is sized for the lead.
lassign [$root getLocation] x y
set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
set delay_buffer [insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins $register_loads] -location $location \
    -buffer_name register_clock_buffer -net_name register_clock]
set lead_buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins [get_name $delay_buffer]/A] \
    -location $location -buffer_name register_clock_delay -net_name register_clock_delayed]
detailed_placement

set best ""
set best_miss 1e9
foreach size {BUFx2 BUFx3 BUFx4 BUFx6f BUFx12} {
    replace_cell $lead_buffer ${size}_ASAP7_75t_L
    estimate_parasitics -placement
    set lead [expr {[mean_clock_arrival clk SS] - [mean_arrival $macro_pins SS]}]
    puts [format "macro lead with %s: %.1f ps" $size $lead]
    if {abs($lead - $::env(MACRO_LEAD)) < $best_miss} {
        set best $size
        set best_miss [expr {abs($lead - $::env(MACRO_LEAD))}]
    }
}
replace_cell $lead_buffer ${best}_ASAP7_75t_L
estimate_parasitics -placement
foreach corner {SS TT FF} {
    set registers [mean_clock_arrival clk $corner]
    puts [format "macro clock %s: registers at %.1f ps, macros %.1f ps ahead, lead cell %s" $corner $registers \
        [expr {$registers - [mean_arrival $macro_pins $corner]}] $best]
}
global_connect

# SCAN ENABLE
# The root of the scan-enable buffers is delayed against the built clock tree, with scan_en free as in shift.
source flow/scan_enable_delay.tcl
unset_case_analysis [get_ports scan_en]
read_sdc constraints/$::env(DESIGN_TOP).shift.sdc
scan_enable_delay $::env(SCAN_ENABLE_CELL) $::env(SCAN_ENABLE_MARGIN) 8 {SS TT FF}
read_sdc $::env(STAGE_SDC)
global_connect

# TIMING REPAIR
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# The slab pads its own inputs, whose minimum delay is 40 ps ahead of the mean arrival, and the macros need about
# 50 ps of hold at every corner.
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# Shift paths run through the scan inputs, which the functional constraints leave untimed. The functional case
# analysis on scan_en outlives the next read, so it is taken off first.
unset_case_analysis [get_ports scan_en]
read_sdc constraints/$::env(DESIGN_TOP).shift.sdc
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
read_sdc $::env(STAGE_SDC)

detailed_placement
check_placement -verbose
global_connect
check_supplies
check_slvt_share 0.32

write_db $::env(STAGE_DIR)/$::env(DESIGN_TOP).odb
write_def $::env(STAGE_DIR)/$::env(DESIGN_TOP).def

# REPORTS
estimate_parasitics -placement
report_clock_skew > $::env(STAGE_DIR)/clock_skew.rpt
foreach corner {SS TT FF} {
    puts [format "clock %s: mean register arrival %.1f ps" $corner [mean_clock_arrival clk $corner]]
}
foreach mode {func mbist shift} {
    unset_case_analysis [get_ports scan_en]
    read_sdc constraints/$::env(DESIGN_TOP).$mode.sdc
    foreach corner {SS TT FF} {
        set setup [get_property [lindex [find_timing_paths -path_delay max -corner $corner] 0] slack]
        set hold [get_property [lindex [find_timing_paths -path_delay min -corner $corner] 0] slack]
        puts [format "timing %s %s: setup slack %.1f ps, hold slack %.1f ps" $mode $corner $setup $hold]
    }
}
