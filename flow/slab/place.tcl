source flow/slab/open.tcl
source flow/slab/checks.tcl

# CHECKS
# The scan inputs of the flops are open until the chains are stitched, so the constraints are checked after that.
check_macros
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
