# TECHNOLOGY AND CELLS
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(SLAB_LEF)] {
    read_lef $lef
}
source flow/top/timing_views.tcl

# NETLIST
read_verilog $::env(TOP_NETLIST)
link_design drr_top
read_sdc constraints/drr_top.func.sdc

# SLAB ROW
set block [ord::get_db_block]
set slab_master [[ord::get_db] findMaster drr_slab]
set slab_width [ord::dbu_to_microns [$slab_master getWidth]]
set slab_height [ord::dbu_to_microns [$slab_master getHeight]]
set slabs [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "drr_slab"} continue
    $inst getName
}]]

# OUTLINE
# The spine is a whole number of rows. A gap of 4 um under the slab row keeps the spine's cells off the slabs' south pins,
# and the same gap over it keeps the slabs off the north edge.
set row_height 0.27
set corridor 10.0
set channel 10.0
set gap 4.0
set spine [expr {ceil(25.0 / $row_height) * $row_height}]
set die_width [expr {2 * $corridor + [llength $slabs] * $slab_width + ([llength $slabs] - 1) * $channel}]
set die_height [expr {$spine + 2 * $gap + $slab_height}]
initialize_floorplan -site asap7sc7p5t -die_area "0 0 $die_width $die_height" -core_area "0 0 $die_width $die_height"
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# SLABS
# Every slab keeps R0, so the east ray pins of slab k face the west ray pins of slab k + 1 across the channel.
set slab_y [expr {$spine + $gap}]
foreach name $slabs {
    regexp {g_slab\\?\[(\d+)\\?\]} $name -> k
    place_macro -macro_name $name -location "[expr {$corridor + $k * ($slab_width + $channel)}] $slab_y" -orientation R0
    [$block findInst $name] setPlacementStatus FIRM
}

# ROWS
# Top cells stand only in the spine and in the two end corridors, so every other row goes.
set site [[lindex [$block getRows] 0] getSite]
foreach row [$block getRows] {
    odb::dbRow_destroy $row
}

proc add_rows {name site x_low y_low x_high y_high} {
    set block [ord::get_db_block]
    set site_width [$site getWidth]
    set site_height [$site getHeight]
    set x [expr {int(ceil([ord::microns_to_dbu $x_low] / double($site_width))) * $site_width}]
    set sites [expr {([ord::microns_to_dbu $x_high] - $x) / $site_width}]
    set first [expr {int(ceil([ord::microns_to_dbu $y_low] / double($site_height)))}]
    set last [expr {int(floor([ord::microns_to_dbu $y_high] / double($site_height)))}]
    for {set row $first} {$row < $last} {incr row} {
        set orient [expr {$row % 2 ? "MX" : "R0"}]
        odb::dbRow_create $block ${name}_$row $site $x [expr {$row * $site_height}] $orient HORIZONTAL $sites $site_width
    }
}
add_rows spine $site 0 0 $die_width $spine
add_rows west_corridor $site 0 $spine $corridor $die_height
add_rows east_corridor $site [expr {$die_width - $corridor}] $spine $die_width $die_height

# The placer spreads cells over the core whether or not rows lie there, so a blockage covers everything above the spine
# between the corridors.
create_blockage -region "$corridor $spine [expr {$die_width - $corridor}] $die_height"

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# PORTS
# The pins stand where release 1.3 placed them, from the pin list written from its abstract, so that the block keeps
# its pins, pin order and layers whatever the netlist. Both streams meet the die edge at the spine's height, and
# clock, reset and scan enable enter at the middle of the south edge, where the clock trunk starts, in a window of
# 8 um clear of the M7 straps at 660.8 and 671.6 um. Supply pins come from the power grid, not from here.
# The shapes are made as the list gives them, since a pin of odd width has its centre off the grid.
set pin_list [open $::env(TOP_PIN_LIST)]
set tech [ord::get_db_tech]
set placed 0
foreach line [split [read $pin_list] \n] {
    if {[string match #* $line] || $line eq ""} continue
    lassign [split $line ,] name direction use layer x1 y1 x2 y2
    if {$name eq "size" || $use in {POWER GROUND}} continue
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "pin $name of the list is not a port of the top" }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [$tech findLayer $layer] {*}[lmap value [list $x1 $y1 $x2 $y2] { ord::microns_to_dbu $value }]
    $pin setPlacementStatus FIRM
    incr placed
}
close $pin_list
if {$placed != [llength [get_ports *]]} {
    error "the pin list places $placed pins, and the top has [llength [get_ports *]] ports"
}

# ROUTING LAYERS
set_routing_layers -signal M2-M7 -clock M4-M7

source flow/scan_swap.tcl

write_db build/drr_top/1_floorplan.odb
write_def build/drr_top/1_floorplan.def
