# ABSTRACT
# Every layer in use is blocked over the whole die. The supply pins are the only shapes on the top layer, so that
# layer keeps its pins and no obstruction, which would cover them.
proc write_handoff_abstract {path} {
    write_abstract_lef -bloat_occupied_layers $path
    set file [open $path]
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
    set file [open $path w]
    puts -nonewline $file [join $kept \n]
    close $file
}
