# Setup and hold are repaired once more on extracted wires, at every corner loaded. The routed clock tree differs from
# its estimate by a few picoseconds between neighbours, which the repair on global routes cannot see, and sign-off read
# setup about 10 ps below this tool on the west port's paths.
unset_dont_use $::env(HOLD_CELLS)
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) -extract_args "-ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules"
set_dont_use $::env(HOLD_CELLS)
