# The frozen top's final stage, fill and GDS, run on the ECO's database and written to the ECO's folder
set folder $::env(ECO_BUILD)
set file [open flow/top/final.tcl]
set script [read $file]
close $file
set script [string map [list build/drr_top/5_route.odb $folder/5_route.odb build/drr_top/final $folder/final \
    "--reference-dir build/drr_top" "--reference-dir $folder"] $script]
if {[string first build/drr_top $script] >= 0 || [string first $folder/final $script] < 0} {
    error "flow/top/final.tcl no longer has the paths that this script moves"
}
eval $script
