# The clock port's driving cell would enter every arc of the model, so the slab's constraints are read with their
# set_driving_cell lines taken out, also from the project's files that they source.
proc without_drivers {path} {
    set file [open $path]
    set lines [split [read $file] "\n"]
    close $file
    set kept {}
    foreach line $lines {
        if {[regexp {^\s*set_driving_cell\M} $line]} continue
        if {[regexp {^\s*source\s+(\S+)\s*$} $line -> part] && [file pathtype $part] eq "relative"} {
            lappend kept [without_drivers $part]
            continue
        }
        lappend kept $line
    }
    return [join $kept "\n"]
}

set views build/drr_top/views
file mkdir $views
set model_sdc [open $views/drr_slab.model.sdc w]
puts $model_sdc [without_drivers $::env(SLAB_SDC)]
close $model_sdc
read_sdc $views/drr_slab.model.sdc
