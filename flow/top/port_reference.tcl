# PORT BUDGETS AT SIGN-OFF'S REFERENCE
# Sign-off times one corner a session, and its port budgets count from the register nearest that corner's mean clock
# arrival. With every corner loaded, the constraints take one register for all corners, whose arrival at SS lay 38 ps
# below the mean on top-route-12, so the repair saw the west port's setup 30 ps better than sign-off did. The stages
# after the clock tree therefore read a copy of the constraints whose maximum delays count from the register nearest
# the mean at SS and whose minimum delays count from the one nearest the mean at FF. The constraints must have been
# read once, with the tree built, before this is called.
proc nearest_mean_register {corner} {
    set arrivals [::clock_arrival::sinks clk]
    if {![dict exists $arrivals $corner]} {
        error "no clock arrivals at corner $corner"
    }
    set arrivals [dict get $arrivals $corner]
    set mean [::clock_arrival::mean $arrivals]
    set ranked [lmap {pin time} $arrivals {list [expr {abs($time - $mean)}] [get_full_name $pin] $time}]
    set nearest [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0]
    puts [format "port budgets at %s count from %s (%.1f ps, mean %.1f ps)" $corner [lindex $nearest 1] \
        [lindex $nearest 2] $mean]
    return [lindex $nearest 1]
}

proc read_port_sdc {mode} {
    set late [nearest_mean_register SS]
    set early [nearest_mean_register FF]
    set folder build/drr_top/sdc
    file mkdir $folder

    set file [open constraints/drr_top.common.sdc]
    set common [read $file]
    close $file
    set count [regsub {set outside \[at_mean_arrival clk\]} $common \
        "set outside_max \[list -clock clk -reference_pin \[get_pins {$late}\]\]\nset outside_min \[list -clock clk -reference_pin \[get_pins {$early}\]\]" \
        common]
    incr count [regsub -all {\{\*\}\$outside -max} $common {{*}$outside_max -max} common]
    incr count [regsub -all {\{\*\}\$outside -min} $common {{*}$outside_min -min} common]
    if {[regexp {\$outside[^_]} $common] || $count != 11} {
        error "constraints/drr_top.common.sdc no longer has the port budgets this script rewrites"
    }
    set file [open $folder/drr_top.common.sdc w]
    puts -nonewline $file $common
    close $file

    set file [open constraints/drr_top.$mode.sdc]
    set constraints [read $file]
    close $file
    if {![regsub {source constraints/drr_top.common.sdc} $constraints "source $folder/drr_top.common.sdc" constraints]} {
        error "constraints/drr_top.$mode.sdc does not source the common constraints"
    }
    set file [open $folder/drr_top.$mode.sdc w]
    puts -nonewline $file $constraints
    close $file

    read_sdc $folder/drr_top.$mode.sdc
    set_propagated_clock [all_clocks]
}
