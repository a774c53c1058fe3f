proc spare_microns {dbu} {
    ord::dbu_to_microns $dbu
}

# SPARE GROUPS
# A group's flops fill the row nearest its place and its gates and tie cells the row above. Each row's cells stand
# side by side, centred on the place, and the span moves by whole sites to the nearest stretch that no placed cell
# covers. Every spare is fixed, and its inputs but the flops' clock pins are tied low.
proc spare_kinds {} {
    set kinds {}
    foreach entry $::env(SPARE_MIX) {
        if {![regexp {^(\w+)=(\w+):(\d+)$} $entry -> kind cell count]} { error "spare mix entry $entry is not KIND=CELL:COUNT" }
        lappend kinds $kind $cell $count
    }
    return $kinds
}

proc spare_row_at {x_low x_high y} {
    set best ""
    set best_distance ""
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[spare_microns [$box xMin]] > $x_low || [spare_microns [$box xMax]] < $x_high} continue
        set distance [expr {abs([spare_microns [$box yMin]] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $row
            set best_distance $distance
        }
    }
    if {$best eq ""} { error [format "no row spans x = %.2f to %.2f um near y = %.2f um" $x_low $x_high $y] }
    return $best
}

proc spare_row_above {row} {
    set box [$row getBBox]
    foreach other [[ord::get_db_block] getRows] {
        set other_box [$other getBBox]
        if {[$other_box yMin] == [$box yMax] && [$other_box xMin] <= [$box xMin] && [$other_box xMax] >= [$box xMax]} {
            return $other
        }
    }
    error "row [$row getName] has no row above it"
}

# Placed cells that overlap the row, as {x_low x_high} in database units
proc spare_row_blocked {row} {
    set box [$row getBBox]
    set blocked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
        set cell [$inst getBBox]
        if {[$cell yMin] >= [$box yMax] || [$cell yMax] <= [$box yMin]} continue
        if {[$cell xMax] <= [$box xMin] || [$cell xMin] >= [$box xMax]} continue
        lappend blocked [list [$cell xMin] [$cell xMax]]
    }
    return $blocked
}

proc spare_span_start {row width x} {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set origin [$box xMin]
    set wanted [expr {$origin + round(([ord::microns_to_dbu $x] - $width / 2.0 - $origin) / double($site)) * $site}]
    set blocked [spare_row_blocked $row]
    for {set step 0} {$step < 2000} {incr step} {
        foreach start [list [expr {$wanted + $step * $site}] [expr {$wanted - $step * $site}]] {
            if {$start < [$box xMin] || $start + $width > [$box xMax]} continue
            set free 1
            foreach span $blocked {
                lassign $span low high
                if {$start < $high && $start + $width > $low} { set free 0; break }
            }
            if {$free} { return $start }
        }
    }
    error "row [$row getName] has no free span of [spare_microns $width] um near x = $x um"
}

proc spare_place_row {row names} {
    set block [ord::get_db_block]
    set width 0
    foreach {name master} $names { incr width [$master getWidth] }
    set start [spare_span_start $row $width $::spare_x]
    set y [[$row getBBox] yMin]
    set placed {}
    foreach {name master} $names {
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient [$row getOrient]
        $inst setLocation $start $y
        $inst setPlacementStatus FIRM
        lappend placed $inst
        incr start [$master getWidth]
    }
    return $placed
}

# Clock pins join the clock net, so that the tree builder makes them ordinary sinks; every other input is tied.
proc spare_tie {group name driver loads} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block spare_${group}_$name]
    set clock [$block findNet $::env(SPARE_CLOCK_NET)]
    if {$clock eq "NULL"} { error "no clock net $::env(SPARE_CLOCK_NET) for the spare flops" }
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $net }
    }
    foreach inst $loads {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                $iterm connect $clock
            } else {
                $iterm connect $net
            }
        }
    }
}

proc insert_spare_group {group x y list_file} {
    set db [ord::get_db]
    set flops {}
    set gates {}
    set ties {}
    foreach {kind cell count} [spare_kinds] {
        set master [$db findMaster $cell]
        if {$master eq "NULL"} { error "spare cell $cell is not in the libraries" }
        for {set i 0} {$i < $count} {incr i} {
            set entry [list spare_${group}_${kind}_$i $master]
            switch -glob $kind {
                flop { lappend flops {*}$entry }
                tie* { lappend ties {*}$entry }
                default { lappend gates {*}$entry }
            }
        }
    }

    # Flops in the lower row, the gates between the tie cells in the upper row
    set ::spare_x $x
    set height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
    set half_width [expr {4.2 / 2}]
    set lower [spare_row_at [expr {$x - $half_width}] [expr {$x + $half_width}] [expr {$y - [spare_microns $height]}]]
    set upper [spare_row_above $lower]
    set flop_insts [spare_place_row $lower $flops]
    set row [concat [lrange $ties 0 1] $gates [lrange $ties 2 end]]
    set other_insts [spare_place_row $upper $row]

    set tie_flops [lindex $other_insts 0]
    set tie_gates ""
    set gate_insts {}
    foreach inst [lrange $other_insts 1 end] {
        set name [$inst getName]
        if {[string match *_tielo_1 $name]} {
            set tie_gates $inst
        } elseif {![string match *_tie* $name]} {
            lappend gate_insts $inst
        }
    }
    if {![string match *_tielo_0 [$tie_flops getName]] || $tie_gates eq ""} {
        error "spare group $group needs two TIELO cells, tielo_0 and tielo_1"
    }
    spare_tie $group tie_flops $tie_flops $flop_insts
    spare_tie $group tie_gates $tie_gates $gate_insts

    foreach inst [concat $flop_insts $other_insts] {
        lassign [$inst getLocation] ix iy
        puts $list_file [format "%s,%s,%s,%.3f,%.3f,%s" [$inst getName] [[$inst getMaster] getName] $group \
            [spare_microns $ix] [spare_microns $iy] [spare_def_orient [$inst getOrient]]]
    }
}

proc spare_def_orient {orient} {
    dict get {R0 N R90 W R180 S R270 E MY FN MX FS MXR90 FW MYR90 FE} $orient
}

# insert_spares {{group x y} ...} file: inserts every group and writes the list of spares
proc insert_spares {places file} {
    set list_file [open $file w]
    puts $list_file "instance,cell,group,x_um,y_um,orientation"
    foreach place $places {
        lassign $place group x y
        insert_spare_group $group $x $y $list_file
    }
    close $list_file

    # Supplies first, since a dont-touch cell takes no new connection
    global_connect
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 1 }
    }
    foreach net [$block getNets] {
        if {[string match spare_* [$net getName]]} { $net setDoNotTouch 1 }
    }
    puts "spares: [llength $places] groups inserted, list in $file"
}
