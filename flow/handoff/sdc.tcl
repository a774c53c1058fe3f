source flow/handoff/load.tcl

# CONSTRAINTS AS SIGN-OFF READS THEM
# After the clock tree the sign-off's helper turns each port budget into a delay against the register nearest the
# mean clock arrival, so the constraints are read with the tree counted and every clock propagated. The parasitics
# come first, as in sign-off: read after the constraints, they left the helper a register chosen on bare pins, whose
# latency at FF lay 17 ps below sign-off's, and the west port's hold read -5.2 ps where sign-off read +7.0 ps.
read_spef $::env(SPEF)
source flow/slab/strict_sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set out $::env(OUT)
write_sdc -digits 6 $out.written

# REFERENCE PINS
# An input delay counts from the reference register's clock arrival, late for -max and early for -min. An output
# delay also takes back the pessimism of the clock path that the reference register shares with the launching
# register, so each output is resolved from its own worst path.
proc clock_arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin]"
    }
    return [list $early $late]
}

proc resolved_delay {command value side pin port} {
    lassign [clock_arrival $pin] early late
    if {$command eq "set_input_delay"} {
        return [expr {$value + ($side eq "max" ? $late : $early)}]
    }
    set end [lindex [find_timing_paths -path_delay $side -to $port] 0]
    if {$end eq ""} {
        return [expr {$value - ($side eq "max" ? $early : $late)}]
    }
    # The timer gives the removed pessimism as its change to the required time, with the sign of the check.
    set reference [sta::time_sta_ui [$end target_clk_delay]]
    set pessimism [sta::time_sta_ui [$end crpr]]
    return [expr {$value - $reference - $pessimism}]
}

# STAND-ALONE FILE
set file [open $out.written]
set lines [split [read $file] \n]
close $file

set kept [list "# $::env(LEVEL), mode $::env(MODE), corner $corner" \
    "# Each port delay holds its budget and the clock arrival of the routed tree at this corner."]
set started 0
set resolved 0
set delay {^(set_\w+_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)\[get_ports \{([^\}]+)\}\]$}
foreach line $lines {
    if {!$started && ![string match current_design* $line]} continue
    set started 1
    if {[string match *-reference_pin* $line]} {
        if {![regexp $delay $line -> command value options pin rest port]} {
            error "unexpected reference pin in: $line"
        }
        set side ""
        regexp {(?:^| )-(max|min)(?: |$)} $options -> side
        if {$side eq ""} {
            error "a port delay for both -min and -max: $line"
        }
        set value [resolved_delay $command $value $side [get_pins $pin] [get_ports $port]]
        set line [format "%s %.6f %s %s\[get_ports {%s}\]" $command $value $options $rest $port]
        incr resolved
    }
    lappend kept $line
}
if {!$started} {
    error "no current_design line in $out.written"
}

set file [open $out w]
puts -nonewline $file [join $kept \n]
close $file
file delete $out.written
puts "stand-alone constraints $out: $resolved port delays resolved"
