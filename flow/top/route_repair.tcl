read_db $::env(ROUTED_DB)
source flow/top/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/drr_top.func.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
if {[file exists tools/top_place.tcl]} {
    source tools/top_place.tcl
}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 $::env(ROUTE_ADJUSTMENT)

# SLAB PIN TRIM
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(TRIM_SPEF)
foreach corner {SS TT FF} {
    read_spef -corner $corner $::env(TRIM_SPEF)
}
source flow/top/clock_trim.tcl

# PORT BUDGETS ON EXTRACTED WIRES
# The register nearest the mean clock arrival is chosen anew on the routed clock tree. Chosen on global routes, it lay
# about 20 ps below the routed mean, and the routed repair padded the west inputs by as much (run hold-route-3).
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(REPAIR_SPEF)
foreach corner {SS TT FF} {
    read_spef -corner $corner $::env(REPAIR_SPEF)
}
source flow/top/port_reference.tcl
read_port_sdc func

# REPAIR ON EXTRACTED WIRES
# Repair on routed wires belongs to the layout tool alone, so it stands in a hook beside its other files, which is read
# where present.
if {[file exists tools/top_route.tcl]} {
    source tools/top_route.tcl
    check_antennas
}

write_db $::env(REPAIRED_DB).odb
write_def $::env(REPAIRED_DB).def
