source flow/slab/setup.tcl
read_verilog $::env(STAGE_IN)
link_design $::env(DESIGN_TOP)
source flow/slab/strict_sdc.tcl
read_sdc $::env(STAGE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set site [lindex [lmap library [[ord::get_db] getLibs] {
    set found [$library findSite asap7sc7p5t]
    if {$found eq "NULL"} continue
    set found
}] 0]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# AREA
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "area: cells %.1f um2, %d macros %.1f um2" $cell_area [llength $macros] $macro_area]

# OUTLINE
# The core is the whole slab, square at the starting utilization, and never narrower than four macro pairs with their
# pin channels.
set utilization $::env(CORE_UTILIZATION)
set channel $::env(MACRO_CHANNEL)
set macro_master [[lindex $macros 0] getMaster]
set macro_width [ord::dbu_to_microns [$macro_master getWidth]]
set macro_height [ord::dbu_to_microns [$macro_master getHeight]]
set pair_width [expr {2 * $macro_width + $channel}]
set side [expr {sqrt(($cell_area + $macro_area) / $utilization)}]
set width [expr {max($side, 4 * $pair_width)}]
set width [expr {ceil($width / $site_width) * $site_width}]
set height [expr {ceil($side / (2 * $row_height)) * 2 * $row_height}]
initialize_floorplan -site asap7sc7p5t -die_area "0 0 $width $height" -core_area "0 0 $width $height"
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "outline: %.3f x %.3f um, utilization %.1f%%" $width $height \
    [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]

# MACROS
# Bank b = {y0, x0} takes the quadrant NW, NE, SW or SE, and its four macros stand as two facing pairs. The left macro
# of a pair is mirrored so that both pin edges face the channel, and south macros are flipped so that the read data
# pins, at the low end of the pin edge, are the nearest to the logic band.
set row_start [expr {($width - 4 * $pair_width) / 2}]
foreach inst $macros {
    set name [$inst getName]
    if {![regexp {g_bank\\?\[(\d)\\?\]\.u_bank\.g_macro\\?\[(\d)\\?\]} $name -> bank macro]} {
        error "macro $name is not in a bank"
    }
    set north [expr {$bank < 2}]
    set pair [expr {2 * ($bank % 2) + $macro / 2}]
    set right [expr {$macro % 2}]
    set x [expr {$row_start + $pair * $pair_width + $right * ($macro_width + $channel)}]
    set y [expr {$north ? $height - $macro_height : 0}]
    set orientation [lindex [expr {$north ? {MY R0} : {R180 MX}}] $right]
    place_macro -macro_name $name -location "$x $y" -orientation $orientation
    $inst setPlacementStatus FIRM
}

# KEEP-OUTS
# Rows stop half a channel and two sites short of each macro's side, so no row is left in a pin channel, and two rows
# short of its top and bottom.
set halo_x [expr {$channel / 2 + 2 * $site_width}]
set halo_y [expr {$::env(MACRO_HALO_ROWS) * $row_height}]

# ROUTING LAYERS
# M1 holds the cell pins and rails, so signals route from M2. M6 is the top layer of the slab.
set_routing_layers -signal M2-M6 -clock M2-M6

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo_x -halo_width_y $halo_y

# POWER GRID
source flow/slab/pdn.tcl

# PINS
source flow/slab/pins.tcl

# CHECKS
source flow/slab/checks.tcl
check_macros
check_supplies
check_slvt_share 0.32

write_db $::env(STAGE_DIR)/$::env(DESIGN_TOP).odb
write_def $::env(STAGE_DIR)/$::env(DESIGN_TOP).def
