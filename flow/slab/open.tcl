# SAVED STAGE
# Stages run at SS, and timing also at TT and FF for hold.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
foreach library [concat $::env(${corner}_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $library
}
read_db $::env(STAGE_IN)
source flow/slab/strict_sdc.tcl
read_sdc $::env(STAGE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
