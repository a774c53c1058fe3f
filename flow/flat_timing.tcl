# LIBRARIES
# One corner a session, so that no corner's delays or latencies stand in for another's.
set corner $::env(CORNER)
foreach library [concat $::env(${corner}_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $library
}

# NETLISTS
# The slab is read as a module, not as its model, so every path runs through the slab's own cells.
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(SLAB_NETLIST)
link_design -hier drr_top
set slabs [get_cells -filter "ref_name == drr_slab" *]
if {![llength $slabs]} {
    error "no drr_slab instance in $::env(TOP_NETLIST)"
}

# PARASITICS
read_spef $::env(TOP_SPEF)
foreach slab $slabs {
    read_spef -path [get_full_name $slab] $::env(SLAB_SPEF)
}

# A driver without parasitics would be timed as a bare pin. Only drivers that feed nothing may be left out.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found 0 partially} $annotation]} {
    error "some drivers have only part of their parasitics"
}
set bare {}
foreach {line name} [regexp -all -inline -line {^ (\S+)$} $annotation] {
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend bare $name
    }
}
if {[llength $bare]} {
    error "[llength $bare] drivers with loads have no parasitics, first [lindex $bare 0]"
}

# CONSTRAINTS
# The SDC names the slab's scan_in pins as endpoints, which they are only in the slab's model. In the netlist they
# are hierarchical pins, so each such -to is read as -through, which cuts the same hand-over paths at the first flop
# of each slab chain.
set mode $::env(MODE)
set file [open $::env(FLAT_SDC)]
set constraints [read $file]
close $file
regsub -all {\-to (\[get_pins \{?g_slab)} $constraints {-through \1} constraints
set flat_sdc $::env(FLAT_DIR)/drr_top.$mode.$corner.sdc
set file [open $flat_sdc w]
puts -nonewline $file $constraints
close $file

# Every query in the constraints must find its objects in the flat netlist.
source flow/slab/strict_sdc.tcl
set ::clock_tree_built 1
read_sdc $flat_sdc
set_propagated_clock [all_clocks]

# SLACK
proc slack_of {kind} {
    set path [lindex [find_timing_paths -path_delay $kind -group_path_count 1] 0]
    if {$path eq ""} {
        error "no $kind path is timed"
    }
    get_property $path slack
}

proc total_of {kind} {
    with_output_to_variable text {report_tns -$kind -digits 1}
    if {![regexp {tns \S+ (-?[0-9.]+)} $text -> total]} {
        error "no total negative slack in '$text'"
    }
    return $total
}

proc violators_of {kind} {
    set ends [find_timing_paths -path_delay $kind -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
    llength [lmap path $ends {
        if {[get_property $path slack] >= 0} continue
        set path
    }]
}

proc path_lines {kind count args} {
    lmap path [find_timing_paths -path_delay $kind -group_path_count $count -endpoint_path_count 1 {*}$args] {
        format "%8.1f ps  %s -> %s" [get_property $path slack] [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]
    }
}

set setup [slack_of max]
set hold [slack_of min]
set setup_total [total_of max]
set hold_total [total_of min]
set setup_violators [violators_of max]
set hold_violators [violators_of min]

# ELECTRICAL LIMITS
with_output_to_variable slew_report {report_check_types -max_slew -violators -digits 1}
with_output_to_variable cap_report {report_check_types -max_capacitance -violators -digits 1}
set slew_violators [regexp -all {\(VIOLATED\)} $slew_report]
set cap_violators [regexp -all {\(VIOLATED\)} $cap_report]

# SLAB BOUNDARY
# A slab input is a hand-over when another slab's output drives its net, as on the ray and scan chains.
set slab_inputs {}
set slab_outputs {}
set handovers {}
foreach pin [get_pins -of_objects $slabs] {
    if {[get_property $pin direction] eq "output"} {
        lappend slab_outputs $pin
        continue
    }
    if {[get_property $pin name] eq "clk"} continue
    lappend slab_inputs $pin
    set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {1 in [lmap driver $drivers {get_property $driver is_hierarchical}]} {
        lappend handovers $pin
    }
}

# The worst path of each kind that starts and ends in one slab, so a hand-over between neighbours is left out.
proc inside_line {kind starts ends} {
    foreach path [find_timing_paths -path_delay $kind -from $starts -to $ends -group_path_count 100 -endpoint_path_count 1] {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        if {[lindex [split $start /] 0] ne [lindex [split $end /] 0]} continue
        return [format "%8.1f ps  %s -> %s" [get_property $path slack] $start $end]
    }
    return "none among the 100 worst"
}

set slab_clock_pins [lmap pin [all_registers -clock_pins] {
    if {![string match *.u_slab/* [get_full_name $pin]]} continue
    set pin
}]
set slab_data_pins [lmap pin [all_registers -data_pins] {
    if {![string match *.u_slab/* [get_full_name $pin]]} continue
    set pin
}]

# REPORT
set report [open $::env(FLAT_DIR)/$mode.$corner.rpt w]
puts $report "flat timing of drr_top with [llength $slabs] slab netlists, mode $mode, corner $corner"
puts $report [format "setup  worst %8.1f ps  total %10.1f ps  %d violating endpoints" $setup $setup_total $setup_violators]
puts $report [format "hold   worst %8.1f ps  total %10.1f ps  %d violating endpoints" $hold $hold_total $hold_violators]
puts $report "max slew violators $slew_violators, max capacitance violators $cap_violators"
puts $report "\nworst setup paths"
puts $report [join [path_lines max 5] \n]
puts $report "\nworst hold paths"
puts $report [join [path_lines min 5] \n]
puts $report "\nslab paths"
foreach {name pins} [list "into a slab" $slab_inputs "out of a slab" $slab_outputs "slab to slab" $handovers] {
    foreach kind {max min} {
        puts $report [format "%-14s %s %s" $name $kind [lindex [path_lines $kind 1 -through $pins] 0]]
    }
}
foreach kind {max min} {
    puts $report [format "%-14s %s %s" "inside a slab" $kind [inside_line $kind $slab_clock_pins $slab_data_pins]]
}
puts $report "\n$slew_report$cap_report"
with_output_to_variable skew {
    report_clock_skew -setup -digits 1
    report_clock_skew -hold -digits 1
}
puts $report $skew
close $report

# SUMMARY
set summary [format "%s %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f violators %d max_slew %d max_cap %d" \
    $mode $corner $setup $setup_total $hold $hold_total [expr {$setup_violators + $hold_violators}] $slew_violators \
    $cap_violators]
set file [open $::env(FLAT_DIR)/$mode.$corner.summary w]
puts $file $summary
close $file
puts $summary
