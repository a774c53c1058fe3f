source flow/slab/open.tcl
source flow/scan_swap.tcl

write_db $::env(STAGE_DIR)/$::env(DESIGN_TOP).odb
write_def $::env(STAGE_DIR)/$::env(DESIGN_TOP).def
