# LIBRARY
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(ABSTRACT)

set cell $::env(LEVEL)
set master [[ord::get_db] findMaster $cell]
if {$master eq "NULL"} {
    error "$::env(ABSTRACT) holds no cell $cell"
}

# ONE-INSTANCE FLOORPLAN
# An empty die of the block's size with the block placed at its origin.
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
set floorplan $::env(DUMP).def
set file [open $floorplan w]
puts $file "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN ${cell}_floorplan ;"
puts $file "UNITS DISTANCE MICRONS $units ;\nDIEAREA ( 0 0 ) ( [$master getWidth] [$master getHeight] ) ;"
puts $file "COMPONENTS 1 ;\n- u_block $cell + PLACED ( 0 0 ) N ;\nEND COMPONENTS\nEND DESIGN"
close $file
read_def $floorplan

set block [ord::get_db_block]
set instance [$block findInst u_block]
lassign [$instance getLocation] x y

# PINS AND OBSTRUCTIONS
# One line a shape, in microns on the die.
proc microns {value} {
    upvar units units
    format %.4f [expr {double($value) / $units}]
}
set dump [open $::env(DUMP) w]
puts $dump "size [microns [$master getWidth]] [microns [$master getHeight]]"
puts $dump "instance [$instance getName] [$instance getPlacementStatus] [llength [$instance getITerms]] terminals"
foreach terminal [$master getMTerms] {
    foreach pin [$terminal getMPins] {
        foreach box [$pin getGeometry] {
            set layer [$box getTechLayer]
            puts $dump [format "pin %s %s %s %s %s %s %s %s" [$terminal getName] [$terminal getIoType] \
                [$terminal getSigType] [expr {$layer eq "NULL" ? "none" : [$layer getName]}] \
                [microns [expr {[$box xMin] + $x}]] [microns [expr {[$box yMin] + $y}]] \
                [microns [expr {[$box xMax] + $x}]] [microns [expr {[$box yMax] + $y}]]]
        }
    }
}
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    puts $dump [format "obstruction %s %s %s %s %s" [expr {$layer eq "NULL" ? "none" : [$layer getName]}] \
        [microns [expr {[$box xMin] + $x}]] [microns [expr {[$box yMin] + $y}]] \
        [microns [expr {[$box xMax] + $x}]] [microns [expr {[$box yMax] + $y}]]]
}
close $dump
