# SAVED STAGE
foreach library [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $library
}
read_db $::env(STAGE_IN)
source flow/slab/strict_sdc.tcl
read_sdc $::env(STAGE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
