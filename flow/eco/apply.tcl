# PATCH INTO THE ROUTED TOP
# The patch lists each new cell with its connections: a new net, the output of a frozen cell that already computes
# the same function, an input port or, for a new register's clock, the registers whose clock it shares.
set db [ord::get_db]
set block [ord::get_db_block]
source $::env(ECO_PATCH_TCL)
set prefix eco1_

# A register keeps its RTL name, with the brackets escaped as the netlist reader left those of the frozen registers.
proc cell_name {name kind} {
    global prefix
    if {$kind eq "register"} {
        return [string map {\[ \\[ \] \\]} $name]
    }
    return $prefix[string trim $name _]
}

proc find_net {reference} {
    global block
    lassign $reference kind first second third
    switch $kind {
        new {
            set net [$block findNet $first]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $first]
            }
            return $net
        }
        driver {
            set inst [$block findInst $first]
            if {$inst ne "NULL"} {
                set net [[$inst findITerm $second] getNet]
                if {$net ne "NULL"} { return $net }
            }
            set net [$block findNet $third]
            if {$net eq "NULL"} { error "no driver $first/$second and no net $third in the database" }
            return $net
        }
        port {
            set net [[$block findBTerm $first] getNet]
            if {$net eq "NULL"} { error "port $first has no net" }
            return $net
        }
        default {
            error "connection $reference is not handled"
        }
    }
}

# NEW CELLS
# Registers take the scan twin of their cell, as the frozen top's flops did after its floorplan.
set new_insts {}
set new_registers {}
foreach entry $eco_cells {
    lassign $entry name cell kind pins
    if {$kind eq "register"} {
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $cell -> size flavour]} { error "$name is a $cell, which has no scan twin" }
        set cell SDFHx${size}_ASAP7_75t_$flavour
    }
    set master [$db findMaster $cell]
    if {$master eq "NULL"} { error "no cell $cell" }
    set inst [odb::dbInst_create $block $master [cell_name $name $kind]]
    if {$inst eq "NULL"} { error "cannot create [cell_name $name $kind]" }
    lappend new_insts $inst
    if {$kind eq "register"} {
        lappend new_registers [list $inst [dict get $pins CLK]]
    }
}
foreach entry $eco_cells inst $new_insts {
    lassign $entry name cell kind pins
    dict for {pin reference} $pins {
        if {$reference eq "none" || [lindex $reference 0] eq "clock_of"} continue
        [$inst findITerm $pin] connect [find_net $reference]
    }
}

# CHANGED REGISTER INPUTS
# The nets that they leave are swept below once nothing reads them.
set left_nets {}
foreach entry $eco_reconnect {
    lassign $entry name pin reference
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "no register $name" }
    set iterm [$inst findITerm $pin]
    lappend left_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect [find_net $reference]
}

# DEAD LOGIC
set removed {}
while {[llength $left_nets]} {
    set net [lindex $left_nets 0]
    set left_nets [lrange $left_nets 1 end]
    if {[$net getName] in {VDD VSS} || [llength [$net getBTerms]]} continue
    set driver NULL
    set readers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } else { incr readers }
    }
    if {$readers || $driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[$inst isDoNotTouch] || [[$inst getMaster] isSequential] || [[$inst getMaster] getType] ne "CORE"} continue
    set busy 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} { set busy 1 }
    }
    if {$busy} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend left_nets [$iterm getNet] }
    }
    lappend removed "[$inst getName] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
    if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
}
puts "eco: [llength $new_insts] cells added, [llength $removed] removed"
foreach line $removed { puts "eco: removed $line" }
