read_db build/drr_top/2_pdn.odb
source flow/top/timing_views.tcl
read_sdc constraints/drr_top.func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# SPARE CELLS
# Groups along the spine at equal steps from the middle of one corridor to the middle of the other, which puts one
# under the middle of every channel, and three up each corridor. The spine's groups stand below the clock trunk's row,
# out of the stage fences. The two end groups stand 20 um in from the corridors' middles, clear of the ports' buffers
# and hold-delay cells that pack against the die edge. In the west corridor the receive and configuration logic fills
# the rows from 45 to 105 um, so its groups stand below and above that stretch, and the east corridor takes the same
# heights.
source flow/spares.tcl
set block [ord::get_db_block]
set die_width [spare_microns [[$block getDieArea] dx]]
set corridor_rows {}
foreach row [$block getRows] {
    if {[regexp {^(west|east)_corridor} [$row getName] -> side]} {
        dict set corridor_rows $side [expr {[spare_microns [[$row getBBox] xMin]] + [spare_microns [[$row getBBox] dx]] / 2}]
    }
}
set west_x [dict get $corridor_rows west]
set east_x [dict get $corridor_rows east]
set spine_groups 25
set spare_end_inset 20.0
set places {}
for {set i 0} {$i < $spine_groups} {incr i} {
    set x [expr {$west_x + $i * ($east_x - $west_x) / ($spine_groups - 1)}]
    if {$i == 0} { set x [expr {$x + $spare_end_inset}] }
    if {$i == $spine_groups - 1} { set x [expr {$x - $spare_end_inset}] }
    lappend places [list [format g%02d [llength $places]] $x 9.18]
}
foreach x [list $west_x $east_x] {
    foreach y {38.0 118.0 160.0} {
        lappend places [list [format g%02d [llength $places]] $x $y]
    }
}
insert_spares $places build/drr_top/spares.csv

# SPINE STAGES UNDER THEIR SLABS
# The cells of generate block g_slab[k], but for the slab itself, are fenced into the top 30 rows of the spine under
# slab k, next to the south pins that they drive. The lower rows stay open for the end units and the repair buffers.
set block [ord::get_db_block]
set spine_top [tcl::mathfunc::max {*}[lmap row [$block getRows] {
    if {![string match spine_* [$row getName]]} continue
    [$row getBBox] yMax
}]]
set band_bottom [expr {$spine_top - 30 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set slab_boxes {}
set stages {}
foreach inst [$block getInsts] {
    if {![regexp {^g_slab\\?\[(\d+)\\?\]} [$inst getName] -> k]} continue
    if {[[$inst getMaster] getName] eq "drr_slab"} {
        dict set slab_boxes $k [$inst getBBox]
    } else {
        dict lappend stages $k $inst
    }
}
dict for {k box} $slab_boxes {
    set region [odb::dbRegion_create $block stage_$k]
    odb::dbBox_create $region [$box xMin] $band_bottom [$box xMax] $spine_top
    set group [odb::dbGroup_create $region stage_$k]
    foreach inst [dict get $stages $k] {
        $group addInst $inst
    }
}

# GLOBAL PLACEMENT
# The spine is mostly empty. At the default density the placer spreads the FIFO and path scale far west of the east
# port, so a high target keeps the end units together.
global_placement -timing_driven -density 0.85
source flow/top/scan_stitch.tcl
buffer_ports
source flow/top/scan_enable.tcl

# REPAIR AND LEGALIZATION
# Repair settings that only the layout tool knows stand in a hook beside its other files, which is read where present.
if {[file exists tools/top_place.tcl]} {
    source tools/top_place.tcl
}
estimate_parasitics -placement
repair_design
repair_timing -setup

# The scan enable is held constant in every mode, and the layout tool gives the cells behind a constant no output slew,
# where sign-off's timer still measures it. Slew and capacitance are checked once more with scan_en free.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# DANGLING BUFFERS
# Setup repair can leave a buffer whose input is undriven and whose output drives nothing (seen on eight buffers by
# the east edge). Such buffers are removed, since a floating input draws current in silicon.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCoreAutoPlaceable]} continue
    set driven 0
    set loaded 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[$iterm isOutputSignal]} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} { set loaded 1 }
        } elseif {[$iterm isInputSignal]} {
            foreach other [$net getITerms] {
                if {$other ne $iterm && [$other isOutputSignal]} { set driven 1 }
            }
            if {[llength [$net getBTerms]] > 0} { set driven 1 }
        }
    }
    if {!$driven && !$loaded && [string match rebuffer* [$inst getName]]} {
        puts "removed dangling buffer [$inst getName]"
        set nets [lmap iterm [$inst getITerms] {$iterm getNet}]
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
    }
}

# Repair puts each new buffer into its driver's fence, and legalization would carry a buffer that lies far from that
# fence back into it. Every cell that the netlist did not place in a stage joins the stage whose band it lies in, or
# none.
foreach inst [$block getInsts] {
    if {[$inst isFixed] || [regexp {^g_slab\\?\[} [$inst getName]]} continue
    if {[$inst getGroup] ne "NULL"} {
        [$inst getGroup] removeInst $inst
    }
    lassign [$inst getLocation] x y
    if {$y < $band_bottom} continue
    dict for {k box} $slab_boxes {
        if {$x >= [$box xMin] && $x < [$box xMax]} {
            [$block findGroup stage_$k] addInst $inst
        }
    }
}
detailed_placement
check_placement -verbose

write_db build/drr_top/3_place.odb
write_def build/drr_top/3_place.def
