# LIBRARIES
# One corner a session. Each slab is its timing model of the same corner, whose clock pin ends the top's tree.
set corner $::env(CORNER)
foreach library [concat $::env(${corner}_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $library
}
read_liberty $::env(SLAB_VIEW_DIR)/drr_slab_$corner.lib

# ROUTED TOP
read_verilog $::env(TOP_NETLIST)
link_design drr_top
read_spef $::env(TOP_SPEF)
set ::clock_tree_built 1
read_sdc constraints/drr_top.func.sdc
set_propagated_clock [all_clocks]

# CLOCK SINKS
set slab_pins {}
set register_pins {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "drr_slab"} {
        lappend slab_pins $pin
    } else {
        lappend register_pins $pin
    }
}
if {![llength $slab_pins] || ![llength $register_pins]} {
    error "[llength $slab_pins] slab clock pins and [llength $register_pins] registers found"
}

# ARRIVALS
# Early and late arrival of the rising edge at each pin, with the derates of the constraints.
set out [open $::env(CLOCK_DIR)/clock.$corner.pins w]
puts $out "corner,kind,pin,early_ps,late_ps"
foreach {kind pins} [list slab_pin $slab_pins register $register_pins] {
    foreach pin $pins {
        with_output_to_variable text {report_arrival -digits 3 $pin}
        if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            error "no rising clock arrival at [get_full_name $pin]"
        }
        puts $out "$corner,$kind,[get_full_name $pin],$early,$late"
    }
}
close $out
puts "clock budget: $corner, [llength $slab_pins] slab clock pins and [llength $register_pins] registers"
