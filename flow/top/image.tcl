read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(SLAB_LEF)] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# The supply mesh would hide the spine, so it is left out of the picture.
save_image -width 6000 -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Instances/StdCells/* true} $::env(IMAGE_FILE)
