source flow/slab/open.tcl
source flow/slab/checks.tcl

# CHECKS
# The scan inputs of the flops are open until the chains are stitched, so the constraints are checked after that.
check_macros
check_supplies

# SPARE CELLS
# Twelve groups over the logic band between the macro rows, in three rows and in four columns that face the middle of
# the first macro of each pair, off the mouths of the pin channels. They are fixed before the placer runs, so the
# design's cells flow round them.
source flow/spares.tcl
set block [ord::get_db_block]
set band_low [tcl::mathfunc::min {*}[lmap row [$block getRows] { [$row getBBox] yMin }]]
set band_high [tcl::mathfunc::max {*}[lmap row [$block getRows] { [$row getBBox] yMax }]]
set south_macros [lsort -integer [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getBBox] yMin] >= $band_low} continue
    [$inst getBBox] xMin
}]]
set macro_width [[[lindex [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
}] 0] getMaster] getWidth]
set columns [lmap x [lsort -integer [lmap {first second} $south_macros { set first }]] {
    spare_microns [expr {$x + $macro_width / 2}]
}]
set places {}
foreach row_index {0 1 2} fraction {0.1667 0.5 0.8333} {
    foreach x $columns {
        set y [expr {[spare_microns $band_low] + $fraction * [spare_microns [expr {$band_high - $band_low}]]}]
        lappend places [list [format g%02d [llength $places]] $x $y]
    }
}
insert_spares $places $::env(STAGE_DIR)/spares.csv
check_supplies

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# SCAN CHAINS
source flow/scan_stitch.tcl
check_constraints

# PORT BUFFERS
# Each port gets its own buffer beside the pin, once the chains have given the scan ports their loads and drivers.
# The buffer step passes over scan_en, which case analysis holds in every mode, so it gets one by hand.
buffer_ports -buffer_cell BUFx4_ASAP7_75t_R
insert_buffer -net [get_nets -of_objects [get_ports scan_en]] -buffer_cell BUFx4_ASAP7_75t_R \
    -buffer_name scan_en_port_buffer -net_name scan_en_buffered

# REPAIR AND DETAILED PLACEMENT
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
check_slvt_share 0.32

# The latches and buffers added here join the supply nets by the rules of the grid stage.
global_connect
check_supplies

write_db $::env(STAGE_DIR)/$::env(DESIGN_TOP).odb
write_def $::env(STAGE_DIR)/$::env(DESIGN_TOP).def
write_verilog -remove_cells {TAPCELL*} $::env(STAGE_DIR)/$::env(DESIGN_TOP).v
