set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE
set enable_term [$block findBTerm $::env(SCAN_ENABLE)]
if {$enable_term eq "NULL"} { error "no port $::env(SCAN_ENABLE)" }
set enable_net [$enable_term getNet]

# FLOPS
# Every rising-edge flop becomes the scan flop of the same drive and threshold. Both keep QN = D, so the function is
# unchanged while scan_en is low. A flop that has no scan twin stops the swap.
set flops {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> size flavour]} {
        lappend flops [list $inst [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]]
    } elseif {[regexp {^(DFF|SDF)} $name] && ![string match SDFH* $name]} {
        error "[$inst getName] is a $name, which has no scan twin"
    }
}

# SWAP
# The database cannot change a master whose pins differ, so each flop is rebuilt in place under its own name.
foreach entry $flops {
    lassign $entry old master
    set name [$old getName]
    set location [$old getLocation]
    set orientation [$old getOrient]
    set status [$old getPlacementStatus]
    set new [odb::dbInst_create $block $master "${name}__scan"]
    foreach iterm [$old getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        [$new findITerm [[$iterm getMTerm] getName]] connect $net
    }
    [$new findITerm SE] connect $enable_net
    odb::dbInst_destroy $old
    $new rename $name
    $new setOrient $orientation
    $new setLocation {*}$location
    if {$status ne "NONE"} { $new setPlacementStatus $status }
}
puts "scan swap: [llength $flops] flops"
