source flow/handoff/load.tcl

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

    # Every layer in use is blocked over the whole die. The supply pins are the only shapes on the top layer, so
    # that layer keeps its pins and no obstruction, which would cover them.
    write_abstract_lef -bloat_occupied_layers $out.lef
    set file [open $out.lef]
    set lines [split [read $file] \n]
    close $file
    set kept {}
    set obstructions 0
    set dropped 0
    foreach line $lines {
        set words [string map {; ""} [string trim $line]]
        if {$words eq "OBS"} {
            set obstructions 1
        } elseif {$obstructions && [lindex $words 0] eq "LAYER"} {
            set dropped [expr {[lindex $words 1] in $::env(PIN_ONLY_LAYERS)}]
        } elseif {$obstructions && $words eq "END"} {
            set obstructions 0
            set dropped 0
        }
        if {!$dropped} {
            lappend kept $line
        }
    }
    set file [open $out.lef w]
    puts -nonewline $file [join $kept \n]
    close $file
}
