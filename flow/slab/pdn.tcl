# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# M6 straps are the slab's supply pins, where the top's M7 straps land.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# The slab may drop only 0.5% of the supply. The rails carry the cells' current to the nearest M5 strap, and at the
# default activity the drop in the middle of the logic came to 1.2% with straps every 5.4 um and 0.7% every 2.7 um,
# so they stand every 1.8 um.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The M5 straps run on over the macros and meet their M4 supply bars.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# SUPPLY PINS
# The rails reach the die edge, where the grid gives them pin shapes too. Only the M6 straps are the slab's supply pins.
foreach net {VDD VSS} {
    foreach term [[[ord::get_db_block] findNet $net] getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M6"} { odb::dbBox_destroy $box }
            }
        }
    }
}
