set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

proc ports {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched [lsort -dictionary [lmap term [[ord::get_db_block] getBTerms] {
            set name [$term getName]
            if {![string match $pattern $name]} continue
            set name
        }]]
        if {![llength $matched]} { error "no port matches $pattern" }
        lappend names {*}$matched
    }
    return $names
}

# WEST AND EAST EDGES
# The ray and scan pins stand at mid-height on M4, in the same order and at the same heights on both edges, so the
# east pins of one slab face the west pins of the next across the channel.
set side_pitch 0.144
set track_offset 0.012
set track_pitch 0.048
set west [ports {scan_in* ray_in_valid ray_in_data*}]
set east [ports {scan_out* ray_out_valid ray_out_data*}]
if {[llength $west] != [llength $east]} { error "west and east pin counts differ" }
set first [expr {$die_height / 2 - $side_pitch * ([llength $west] - 1) / 2}]
set first [expr {$track_offset + ceil(($first - $track_offset) / $track_pitch) * $track_pitch}]
foreach west_pin $west east_pin $east {
    place_pin -pin_name $west_pin -layer M4 -location "0 $first" -pin_size {0.3 0.024} -force_to_die_boundary
    set placed [[lindex [[$block findBTerm $west_pin] getBPins] 0] getBBox]
    set height [ord::dbu_to_microns [expr {([$placed yMin] + [$placed yMax]) / 2}]]
    place_pin -pin_name $east_pin -layer M4 -location "$die_width $height" -pin_size {0.3 0.024} -force_to_die_boundary
    set placed [[lindex [[$block findBTerm $east_pin] getBPins] 0] getBBox]
    if {[ord::dbu_to_microns [expr {([$placed yMin] + [$placed yMax]) / 2}]] != $height} {
        error "$east_pin is not level with $west_pin"
    }
    set first [expr {$height + $side_pitch}]
}

# SOUTH EDGE
# South pins are on M5 and keep clear of the M5 supply straps, which run down to the die edge.
set straps {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
            lappend straps [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
        }
    }
}

proc free_track {x straps} {
    set x [expr {$::track_offset + ceil(($x - $::track_offset) / $::track_pitch) * $::track_pitch}]
    foreach strap $straps {
        lassign $strap low high
        if {$x > $low - 0.1 && $x < $high + 0.1} {
            return [free_track [expr {$high + 0.1}] $straps]
        }
    }
    return $x
}

proc place_south {pins start end straps} {
    set pitch [expr {($end - $start) / [llength $pins]}]
    set x [expr {$start + $pitch / 2}]
    foreach pin $pins {
        set x [free_track $x $straps]
        place_pin -pin_name $pin -layer M5 -location "$x 0" -pin_size {0.024 0.3} -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
}

# The clock enters at the middle of the south edge, under the top's trunk tap. Load pins take the west half, and the
# table, MBIST and test controls the east half.
set middle [expr {$die_width / 2}]
place_south [ports {clk}] [expr {$middle - 0.5}] [expr {$middle + 0.5}] $straps
place_south [ports {ld_valid ld_addr* ld_data*}] 2.0 [expr {$middle - 2.0}] $straps
place_south [ports {scan_en rst_n cfg_valid cfg_addr* cfg_data* bist_*}] [expr {$middle + 2.0}] [expr {$die_width - 2.0}] $straps

foreach term [$block getBTerms] {
    if {[$term getFirstPinPlacementStatus] eq "NONE"} { error "port [$term getName] has no pin" }
}
