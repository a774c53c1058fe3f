source flow/slab/open.tcl
source flow/slab/checks.tcl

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
check_supplies

# FINAL DATABASE
set stage $::env(STAGE_DIR)/$::env(DESIGN_TOP)
write_db $stage.odb
write_def $stage.def
write_verilog -remove_cells {TAPCELL* FILLER*} $stage.v
write_verilog -include_pwr_gnd -remove_cells {TAPCELL* FILLER*} $stage.pg.v

# GDS
# KLayout streams the DEF with the kit's cell layouts, read where the platform keeps them. Its technology file finds
# the LEFs from the DEF's folder. The fakeram has no layout in the kit and stays an empty cell.
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set utilities $::env(FLOW_HOME)/util
exec $python $utilities/generate_klayout_tech.py --template $::env(PLATFORM_DIR)/KLayout/asap7.lyt \
    --output $stage.lyt --lef-files $::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS) \
    --reference-dir $::env(STAGE_DIR) >@ stdout 2>@ stderr
set cell_layouts [lmap vt {L R SL} { string cat $::env(PLATFORM_DIR)/gds/asap7sc7p5t_28_ $vt _220121a.gds }]
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=$::env(DESIGN_TOP) -rd in_def=$stage.def -rd in_files=[join $cell_layouts] \
    -rd seal_file= -rd out_file=$stage.gds -rd tech_file=$stage.lyt -rd layer_map= \
    -r $utilities/def2stream.py >@ stdout 2>@ stderr
