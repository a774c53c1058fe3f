read_db build/drr_top/1_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# SPINE AND MESH
# M8 and M9 allow straps of 2 um at most. With a single 1.6 um strap a rail on each, the top dropped 5.2% at the
# slabs, almost all of it along M9 between bumps. With four M9 straps a rail under each bump it still dropped 2.1%,
# shared by M8, M7 and M9 in that order (top-route-8). So M7 has a strap a rail every 5.4 um, which the top's signals
# barely use, M8 a 2 um strap a rail every 6.25 um, and M9 four a rail, 2.4 um apart, centred under the bump columns
# (VDD every 50 um from x = 25 um, VSS halfway between). pdngen drops a strap that stands nearer a neighbour of its
# own net. M8 and M9 reach the die edge, so that the outer bump rows land on them.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 4.0 -extend_to_boundary
foreach offset {18.4 22.8 27.2 31.6} {
    add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 23.0 -pitch 50.0 -offset $offset -starts_with POWER \
        -extend_to_boundary
}

# Via arrays keep the deck's cut spacing: 78 nm on V2 to V7 and 114 nm on V8.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# SLAB SUPPLY PINS
define_pdn_grid -macro -cells drr_slab -name slab -voltage_domains CORE
add_pdn_connect -grid slab -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# BUMP-LAYER SUPPLY PINS
# The grid's terminals on the lower layers' edges are replaced by the M9 straps, so that the supplies enter only
# under the bumps.
set block [ord::get_db_block]
set m9 [[$block getTech] findLayer M9]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set bterm [$block findBTerm $name]
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire getTechLayer] ne $m9} continue
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $m9 [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
            $bpin setPlacementStatus FIRM
        }
    }
    puts "supply pins $name: [llength [$bterm getBPins]] on M9"
}

write_db build/drr_top/2_pdn.odb
write_def build/drr_top/2_pdn.def
