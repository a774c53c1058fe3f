# The frozen top's routed timing report, run on the ECO's final database and written to the ECO's folder, with the
# port budgets' constraints in the ECO's folder too
set folder $::env(ECO_BUILD)
set file [open flow/top/report.tcl]
set script [read $file]
close $file
set script [string map [list build/drr_top/final $folder/final build/drr_top/reports $folder/reports] $script]
if {[string first build/drr_top $script] >= 0 || [string first $folder/final $script] < 0} {
    error "flow/top/report.tcl no longer has the paths that this script moves"
}
source flow/top/port_reference.tcl
proc read_port_sdc {mode} [string map [list build/drr_top/sdc $folder/sdc] [info body read_port_sdc]]
set script [string map [list "source flow/top/port_reference.tcl\n" ""] $script]
file mkdir $folder/reports
eval $script
