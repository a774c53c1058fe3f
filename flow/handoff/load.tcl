# LIBRARIES
# One corner a session, so that no corner's delays stand in for another's. The top reads the slab's view of the same
# corner and the slab its SRAM's.
set corner $::env(CORNER)
foreach library [concat $::env(${corner}_LIBS) $::env(BLOCK_LIBS)] {
    read_liberty $library
}

# DESIGN
if {[file extension $::env(DESIGN)] eq ".odb"} {
    read_db $::env(DESIGN)
} else {
    read_verilog $::env(DESIGN)
    link_design $::env(LEVEL)
}
