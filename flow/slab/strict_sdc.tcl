# A query in the constraints that finds nothing stops the run, unless it is asked with -quiet.
namespace eval strict {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    if {[info commands ::strict::$command] ne ""} continue
    rename ::$command ::strict::$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set found [::strict::COMMAND {*}$args]
        if {![llength $found] && "-quiet" ni $args} { error "COMMAND $args matches nothing" }
        return $found
    }]
}
