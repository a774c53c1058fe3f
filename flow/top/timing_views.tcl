foreach library $::env(LIB_FILES) {
    read_liberty $library
}
read_liberty $::env(SLAB_LIB)
