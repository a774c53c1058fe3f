# ELECTRICAL MARGINS
# Sign-off's timer measures the slew of cells behind a constant, and the layout tool gives them none, so the scan
# enable's case analysis is lifted first. The slew limit is Liberty's 320 ps, and pins within a tenth of it are counted
# under a limit tightened to 288 ps.
unset_case_analysis [get_ports scan_en]
set electrical [open $reports/$mode.electrical.rpt w]
with_output_to_variable worst {report_check_types -max_slew -max_capacitance -digits 1}
puts $electrical [string trim $worst]

set_max_transition 288 [current_design]
with_output_to_variable near {report_check_types -max_slew -violators -digits 1}
set near_pins [lsearch -all -inline -regexp [split $near "\n"] {VIOLATED}]
puts $electrical "\npins above 288 ps (90% of the slew limit): [llength $near_pins]"
foreach line [lrange $near_pins 0 19] {
    puts $electrical $line
}

# The scan-enable tree's own worst slew, at every pin that its buffers drive.
set tree_slew 0
set tree_pin none
foreach buffer [get_cells -quiet scan_en_buf_*] {
    set net [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        foreach property {slew_max_rise slew_max_fall} {
            set slew [get_property $pin $property]
            if {$slew > $tree_slew} {
                set tree_slew $slew
                set tree_pin [get_full_name $pin]
            }
        }
    }
}
puts $electrical [format "\nscan enable tree: %d buffers, worst slew %.1f ps at %s" [llength [get_cells -quiet scan_en_buf_*]] \
    $tree_slew $tree_pin]

set widest ""
set fanout 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL}} continue
    set loads [llength [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm isOutputSignal}] 1]]
    if {$loads > $fanout} {
        set fanout $loads
        set widest [$net getName]
    }
}
puts $electrical "\nlargest fanout of a signal net: $fanout ($widest), no fanout limit is set"
close $electrical
