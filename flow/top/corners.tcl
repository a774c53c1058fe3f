# CORNERS
# Setup is closed at SS and hold at every corner, so each corner gets its own cells and its own view of the slab.
define_corners SS TT FF
foreach corner {SS TT FF} {
    foreach library $::env(${corner}_LIBS) {
        read_liberty -corner $corner $library
    }
    read_liberty -corner $corner $::env(SLAB_VIEW_DIR)/drr_slab_$corner.lib
}
