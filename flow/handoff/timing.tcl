source flow/handoff/load.tcl

# CONSTRAINTS
# The project's constraints are read as the flow reads them after the clock tree. A stand-alone file must load on
# its own, so nothing is added to it.
read_spef $::env(SPEF)
source flow/slab/strict_sdc.tcl
if {$::env(SDC_ROLE) eq "original"} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {$::env(SDC_ROLE) eq "original"} {
    set_propagated_clock [all_clocks]
}

# SLACK AND ENDPOINTS
proc worst_slack {kind args} {
    set end [lindex [find_timing_paths -path_delay $kind {*}$args] 0]
    if {$end eq ""} {
        return none
    }
    format %.4f [get_property $end slack]
}

set summary [open $::env(SUMMARY) w]
puts $summary "setup_wns [worst_slack max]"
puts $summary "hold_wns [worst_slack min]"
foreach {kind side} {max setup min hold} {
    set ends [find_timing_paths -path_delay $kind -group_path_count 1000000 -endpoint_path_count 1]
    puts $summary "${side}_endpoints [llength $ends]"
    foreach end $ends {
        set name [get_full_name [get_property $end endpoint]]
        puts $summary [format "endpoint %s %s %.4f" $side $name [get_property $end slack]]
    }
}

# The check prints a warning with the count and then one endpoint a line, or nothing when every endpoint is timed.
set listing $::env(SUMMARY).unconstrained
check_setup -unconstrained_endpoints -verbose > $listing
set file [open $listing]
set lines [lmap line [split [read $file] \n] { if {[string trim $line] eq ""} continue; string trim $line }]
close $file
set unconstrained 0
if {[llength $lines]} {
    if {![regexp {There are (\d+) unconstrained endpoints} [lindex $lines 0] -> unconstrained]} {
        error "unexpected first line of the unconstrained endpoints: [lindex $lines 0]"
    }
    if {[llength $lines] != $unconstrained + 1} {
        error "check_setup counts $unconstrained unconstrained endpoints and lists [expr {[llength $lines] - 1}]"
    }
}
puts $summary "unconstrained_endpoints $unconstrained"

# PORTS
foreach port [get_ports *] {
    if {[get_property $port direction] ni {input output}} continue
    set through [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    puts $summary "port [get_full_name $port] [worst_slack max $through $port] [worst_slack min $through $port]"
}
close $summary
