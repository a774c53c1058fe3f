# SCAN ENABLE TIMING
# One level (the slab alone, the top with the slab's model, or both flat) in one mode at one corner: every path from
# the scan_en port, setup and hold, by the kind of pin that it ends at, and the endpoints that the mode times with
# scan_en free against those it times with scan_en held at 1.
set scope $::env(SCOPE)
set corner $::env(CORNER)
set mode $::env(MODE)
set out $::env(OUT)

# LIBRARIES AND DESIGN
foreach library [concat $::env(${corner}_LIBS) $::env(BLOCK_LIBS)] {
    read_liberty $library
}
if {$scope eq "flat"} {
    read_verilog $::env(TOP_NETLIST)
    read_verilog $::env(SLAB_NETLIST)
    link_design -hier drr_top
    read_spef $::env(SPEF)
    set slabs [get_cells -filter "ref_name == drr_slab" *]
    if {![llength $slabs]} {
        error "no drr_slab instance in $::env(TOP_NETLIST)"
    }
    foreach slab $slabs {
        read_spef -path [get_full_name $slab] $::env(SLAB_SPEF)
    }
} else {
    read_db $::env(DESIGN)
    read_spef $::env(SPEF)
}

# CONSTRAINTS
# As the flat run reads them: the slab's scan_in pins are hierarchical pins in the flat netlist, so a -to on them is
# read as -through.
set file [open $::env(SDC)]
set constraints [read $file]
close $file
if {$scope eq "flat"} {
    regsub -all {\-to (\[get_pins \{?g_slab)} $constraints {-through \1} constraints
}
set sdc $out.sdc
set file [open $sdc w]
puts -nonewline $file $constraints
close $file
source flow/slab/strict_sdc.tcl
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# PATHS FROM SCAN_EN
# Each endpoint is sorted by what it is: a scan flop's SE, a clock gate's SE (its test enable), a slab's scan_en pin
# (at the top, where the slab's model holds the rest of the path), or anything else, which would be a finding.
proc kind_of {pin} {
    set name [get_property $pin lib_pin_name]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {$cell eq "drr_slab"} {
        return slab_pin
    } elseif {[string match ICG* $cell] && $name eq "SE"} {
        return gate_te
    } elseif {[string match SDF* $cell] && $name eq "SE"} {
        return flop_se
    }
    return other
}

set report [open $out.txt w]
set lines [open $out.paths w]
set port [get_ports scan_en]
foreach {kind check} {max setup min hold} {
    set paths [find_timing_paths -from $port -path_delay $kind -group_path_count 1000000 -endpoint_path_count 1 \
        -sort_by_slack]
    set counts [dict create flop_se 0 gate_te 0 slab_pin 0 other 0]
    set misses [dict create flop_se 0 gate_te 0 slab_pin 0 other 0]
    set worst [dict create]
    foreach path $paths {
        set end [get_property $path endpoint]
        set slack [get_property $path slack]
        set class [kind_of $end]
        dict incr counts $class
        if {$slack < 0} {
            dict incr misses $class
        }
        if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
            dict set worst $class [list $slack [get_full_name $end]]
        }
    }
    set first [lindex $paths 0]
    set wns [expr {$first eq "" ? "none" : [format %.1f [get_property $first slack]]}]
    puts $report [format "%s %s %s %s %s endpoints %d worst %s" $scope $mode $corner $check scan_en [llength $paths] $wns]
    dict for {class count} $counts {
        if {!$count} continue
        lassign [dict get $worst $class] slack name
        puts $report [format "%s %s %s %s %s endpoints %d misses %d worst %.1f at %s" $scope $mode $corner $check \
            $class $count [dict get $misses $class] $slack $name]
    }
    puts $lines "==== $check paths from scan_en, worst three"
    foreach path [lrange $paths 0 2] {
        set end [get_property $path endpoint]
        with_output_to_variable text {report_checks -path_delay $kind -from $port -to $end \
            -format full_clock_expanded -fields {slew cap fanout} -digits 1}
        puts $lines $text
    }
}
close $lines

# ARRIVAL AT THE SLAB PINS
# The slab's own budget for scan_en counts from its mean clock arrival, so each slab's pin is read against the mean
# arrival at that slab's registers.
if {$scope eq "flat"} {
    set clock_pins [all_registers -clock_pins]
    foreach slab $slabs {
        set name [get_full_name $slab]
        set times [lmap pin $clock_pins {
            if {[string first $name/ [get_full_name $pin]] != 0} continue
            get_property $pin arrival_max_rise
        }]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set pin [get_pins $name/scan_en]
        puts $report [format "%s %s %s slab_pin %s latest %.1f earliest %.1f after its mean clock arrival %.1f" \
            $scope $mode $corner $name [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall]) - $mean}] \
            [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall]) - $mean}] $mean]
    }
}

# ENDPOINTS ADDED
# Every timed endpoint with scan_en as the constraints leave it, then with it held at 1 as before.
proc endpoint_count {} {
    llength [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1]
}
if {$scope ne "flat"} {
    set free [endpoint_count]
    set_case_analysis 1 $port
    set held [endpoint_count]
    puts $report [format "%s %s %s endpoints free %d held %d added %d" $scope $mode $corner $free $held \
        [expr {$free - $held}]]
}
close $report
