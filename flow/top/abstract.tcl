read_db $::env(SLAB_DB)
foreach library [concat $::env(LIB_FILES) $::env(MACRO_LIBS)] {
    read_liberty $library
}
# A slab database with its clock tree gives the model the insertion delay from the clock pin to the registers.
set ::clock_tree_built [expr {$::env(SLAB_STAGE) ne "place"}]
source flow/top/model_sdc.tcl
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# VIEWS
set corner $::env(CORNER)
write_timing_model -library_name drr_slab_$corner -cell_name drr_slab $views/drr_slab_$corner.lib
write_abstract_lef -bloat_occupied_layers $views/drr_slab.lef
