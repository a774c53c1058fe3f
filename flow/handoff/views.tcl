source flow/handoff/load.tcl
source flow/handoff/abstract.tcl

# CONSTRAINTS AND PARASITICS
# The functional constraints without driving cells, since the model would count the clock port's driver into every
# arc. The parasitics are read after them, so the output loads are timed right.
source flow/slab/strict_sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# TIMING MODEL
set out $::env(HANDOFF_DIR)/$::env(LEVEL)
write_timing_model -library_name $::env(LEVEL)_$corner -cell_name $::env(LEVEL) ${out}_$corner.lib

# NETLIST WITH SUPPLIES AND ABSTRACT
# Neither depends on the corner, so the slow corner's session writes both.
if {$corner eq "SS"} {
    write_verilog -include_pwr_gnd -remove_cells {TAPCELL* FILLER*} $out.pg.v
    write_handoff_abstract $out.lef
}
