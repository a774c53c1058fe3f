read_db $::env(SLAB_DB)
foreach library [concat $::env(LIB_FILES) $::env(MACRO_LIBS)] {
    read_liberty $library
}
source flow/top/model_sdc.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# VIEWS
set corner $::env(CORNER)
write_timing_model -library_name drr_slab_$corner -cell_name drr_slab $views/drr_slab_$corner.lib
write_abstract_lef -bloat_occupied_layers $views/drr_slab.lef
