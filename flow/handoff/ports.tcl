# DESIGN
# The reference is the routed netlist with its parasitics, and at the top with the slab's views. The model stands
# alone in a shell with the netlist's ports, each wired straight to its pin.
if {$::env(PORTS_ROLE) eq "model"} {
    read_liberty $::env(MODEL_LIB)
    set shell $::env(FIGURES).v
    set file [open $::env(NETLIST)]
    set declarations {}
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
            lappend declarations [string trim $line] $name
        } elseif {[llength $declarations] && [string trim $line] eq ""} {
            break
        }
    }
    close $file
    set names [lmap {declaration name} $declarations { set name }]
    set file [open $shell w]
    puts $file "module $::env(LEVEL)_shell ([join $names {, }]);"
    foreach {declaration name} $declarations {
        puts $file "  $declaration"
    }
    puts $file "  $::env(LEVEL) u_model ([join [lmap name $names { string cat . $name ( $name ) }] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $shell
    link_design $::env(LEVEL)_shell
    read_sdc flow/handoff/ports.$::env(MODE).sdc
} else {
    # At the top a port path may end at a slab pin (scan_en in shift). The slab's view stands in for its netlist
    # there, and the same target checks that view against the slab's routed netlist.
    set ::env(DESIGN) $::env(NETLIST)
    source flow/handoff/load.tcl
    read_sdc flow/handoff/ports.$::env(MODE).sdc
    foreach file $::env(NETLIST_SDC) {
        read_sdc $file
    }
    read_spef $::env(SPEF)
}

# PORT FIGURES
# An input's setup constraint is the period less its setup slack, and its hold constraint the negative hold slack.
# An output's delays are the arrivals of its latest and earliest paths.
set period [get_property [get_clocks clk] period]
set figures [open $::env(FIGURES) w]
foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction ni {input output} || [get_full_name $port] eq "clk"} continue
    set through [expr {$direction eq "input" ? "-from" : "-to"}]
    set late [lindex [find_timing_paths -path_delay max $through $port] 0]
    set early [lindex [find_timing_paths -path_delay min $through $port] 0]
    if {$direction eq "input"} {
        set values [list setup [expr {$late eq "" ? "none" : $period - [get_property $late slack]}] \
            hold [expr {$early eq "" ? "none" : -[get_property $early slack]}]]
    } else {
        set values [list max [expr {$late eq "" ? "none" : [get_property $late arrival]}] \
            min [expr {$early eq "" ? "none" : [get_property $early arrival]}]]
    }
    foreach {figure value} $values {
        if {$value ne "none"} {
            set value [format %.4f $value]
        }
        puts $figures "[get_full_name $port] $figure $value"
    }
}
close $figures
