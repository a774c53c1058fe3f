# LIBRARIES
set corner $::env(CORNER)
foreach library [concat $::env(${corner}_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $library
}

# NETLISTS AND PARASITICS
# The slabs are read as netlists, so every path across a slab pin runs through the slab's own cells and wires.
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(SLAB_NETLIST)
link_design -hier drr_top
set slabs [get_cells -filter "ref_name == drr_slab" *]
if {![llength $slabs]} {
    error "no drr_slab instance in $::env(TOP_NETLIST)"
}
read_spef $::env(TOP_SPEF)
foreach slab $slabs {
    read_spef -path [get_full_name $slab] $::env(SLAB_SPEF)
}

# Only drivers that feed nothing may be left without parasitics.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found 0 partially} $annotation]} {
    error "some drivers have only part of their parasitics"
}
foreach {line name} [regexp -all -inline -line {^ (\S+)$} $annotation] {
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        error "driver $name has loads but no parasitics"
    }
}

# CONSTRAINTS
# The SDC's -to on a slab's scan_in pins is read as -through, because those pins are hierarchical in the netlist.
set mode $::env(MODE)
set file [open $::env(BOUNDARY_SDC)]
set constraints [read $file]
close $file
regsub -all {\-to (\[get_pins \{?g_slab)} $constraints {-through \1} constraints
set flat_sdc $::env(BOUNDARY_DIR)/drr_top.$mode.$corner.sdc
set file [open $flat_sdc w]
puts -nonewline $file $constraints
close $file
source flow/slab/strict_sdc.tcl
set ::clock_tree_built 1
read_sdc $flat_sdc
set_propagated_clock [all_clocks]

# PIN GROUPS
# A group is every bit of one bus, at the top's ports or at one slab's pins.
proc bus_of {name} {
    regsub {\[\d+\]$} $name {} bus
    return $bus
}

set groups {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name eq "clk"} continue
    dict lappend groups [list drr_top [bus_of $name] [get_property $port direction]] $port
}
foreach slab $slabs {
    set instance [get_full_name $slab]
    foreach pin [get_pins -of_objects $slab] {
        set name [get_property $pin name]
        if {$name eq "clk"} continue
        dict lappend groups [list $instance [bus_of $name] [get_property $pin direction]] $pin
    }
}

# WORST PATH OF EACH GROUP
# Setup is read at the slow corner and hold at the fast one, unless BOUNDARY_CHECK names the check, which then also
# names the file. A group whose every path is cut or held constant has no path, and is written as untimed.
if {[info exists ::env(BOUNDARY_CHECK)]} {
    set check $::env(BOUNDARY_CHECK)
    set kind [dict get {setup max hold min} $check]
    set out [open $::env(BOUNDARY_DIR)/$mode.$corner.$check.boundary w]
} else {
    set kind [expr {$corner eq "FF" ? "min" : "max"}]
    set check [expr {$kind eq "max" ? "setup" : "hold"}]
    set out [open $::env(BOUNDARY_DIR)/$mode.$corner.boundary w]
}
puts $out "# mode corner check level group direction bits slack_ps startpoint endpoint"
dict for {key pins} $groups {
    lassign $key level bus direction
    set path [lindex [find_timing_paths -path_delay $kind -through $pins -group_path_count 1] 0]
    if {$path eq ""} {
        puts $out [format "%s %s %s %s %s %s %d untimed - -" $mode $corner $check $level $bus $direction [llength $pins]]
        continue
    }
    puts $out [format "%s %s %s %s %s %s %d %.1f %s %s" $mode $corner $check $level $bus $direction [llength $pins] \
        [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}
close $out
puts "boundary: $mode $corner $check, [dict size $groups] groups"
