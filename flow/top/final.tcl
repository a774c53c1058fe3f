read_db build/drr_top/5_route.odb

# FILL
# Fillers carry no metal above the rails, so they go in after detailed routing. Decaps are left out because their
# M1 can come too close to the wires.
set fillers {}
foreach vt {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# FINAL DATABASE
set stage build/drr_top/final
write_db $stage.odb
write_def $stage.def
write_verilog -remove_cells {TAPCELL* FILLER*} $stage.v

# GDS
# KLayout streams the DEF with the kit's cell layouts and the slab's own GDS. Its technology file finds the LEFs from
# the DEF's folder.
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set utilities $::env(FLOW_HOME)/util
exec $python $utilities/generate_klayout_tech.py --template $::env(PLATFORM_DIR)/KLayout/asap7.lyt \
    --output $stage.lyt --lef-files $::env(TECH_LEF) {*}$::env(CELL_LEFS) $::env(SLAB_LEF) \
    --reference-dir build/drr_top >@ stdout 2>@ stderr
set layouts [lmap vt {L R SL} { string cat $::env(PLATFORM_DIR)/gds/asap7sc7p5t_28_ $vt _220121a.gds }]
lappend layouts $::env(SLAB_GDS)
# The SRAM has no layout in the kit, so it stands as an empty cell inside the slab.
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=drr_top -rd in_def=$stage.def -rd in_files=[join $layouts] \
    -rd seal_file= -rd out_file=$stage.gds -rd tech_file=$stage.lyt -rd layer_map= \
    -r $utilities/def2stream.py >@ stdout 2>@ stderr
