# CLOCK TREE REPORT, ONE CORNER A SESSION
# Every cell that the clock-tree stage places by name (trunk, tap roots, pads) is written with its place, its input
# and output arrival, its output slew and the load on its output net, on the routed top with extracted wires. Each
# slab is its timing model of the same corner. flow/top/tree_table.py joins the corners with the wires of the DEF.
set corner $::env(CORNER)
foreach library [concat $::env(${corner}_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $library
}
read_liberty $::env(SLAB_VIEW_DIR)/drr_slab_$corner.lib
read_db $::env(TREE_DB)
read_spef $::env(TREE_SPEF)
set ::clock_tree_built 1
read_sdc constraints/drr_top.func.sdc
set_propagated_clock [all_clocks]

# Arrival of the rising clock edge, midway between early and late.
proc arrival {pin} {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at $pin"
    }
    expr {($early + $late) / 2}
}

proc net_load {net} {
    with_output_to_variable text {report_net -digits 3 $net}
    if {![regexp {Pin capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> pin_low pin_high]
        || ![regexp {Wire capacitance: ([0-9.]+)} $text -> wire]} {
        error "no capacitance for net $net"
    }
    if {$pin_high eq ""} {
        set pin_high $pin_low
    }
    list [expr {($pin_low + $pin_high) / 2}] $wire
}

set block [ord::get_db_block]
set out [open $::env(TREE_DIR)/tree.$corner.csv w]
puts $out "corner,kind,name,cell,x_um,y_um,in_ps,out_ps,slew_ps,net,pin_ff,wire_ff,loads"
set cells 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set name [$inst getName]
    if {![regexp {^clk_(trunk|slab_root|spine_root|direct_root|gate_root|pad)} $name]} continue
    lassign [$inst getLocation] x y
    set net [[$inst findITerm Y] getNet]
    lassign [net_load [$net getName]] pin wire
    set loads [lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
    puts $out [format "%s,cell,%s,%s,%.3f,%.3f,%.3f,%.3f,%.3f,%s,%.3f,%.3f,%s" $corner $name [[$inst getMaster] getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [arrival $name/A] [arrival $name/Y] \
        [get_property [get_pins $name/Y] slew_max_rise] [$net getName] $pin $wire [join $loads " "]]
    incr cells
}

# The input pins that the trunk's cells drive and that are none of them: slab clock pins, clock gates, the tree
# builder's own buffers and registers, each with its arrival.
set sinks 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^clk_(trunk|slab_root|spine_root|direct_root|gate_root|pad)} $name]} continue
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[regexp {^clk_(trunk|slab_root|spine_root|direct_root|gate_root|pad)} [$load getName]]} continue
        set pin [string cat [$load getName] / [[$iterm getMTerm] getName]]
        lassign [$load getLocation] x y
        puts $out [format "%s,sink,%s,%s,%.3f,%.3f,%.3f,,,,,," $corner $pin [[$load getMaster] getName] \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [arrival $pin]]
        incr sinks
    }
}

# Every clocked pin of the top: its arrival, so that groups and taps can be summed.
set registers 0
foreach pin [all_registers -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq "drr_slab"} continue
    puts $out [format "%s,register,%s,%s,,,%.3f,,,,,," $corner [get_full_name $pin] [get_property $cell ref_name] \
        [arrival [get_full_name $pin]]]
    incr registers
}
close $out
if {!$cells || !$sinks || !$registers} {
    error "tree report: $cells tree cells, $sinks sinks and $registers registers found"
}
puts "tree report: $corner, $cells tree cells, $sinks sinks, $registers registers"
