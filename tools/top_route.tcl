# Hold is repaired once more on extracted wires, at every corner loaded. The routed clock tree differs from its
# estimate by a few picoseconds between neighbours on a scan chain, which the repair on global routes cannot see.
repair_routed_timing -hold_margin $::env(ROUTED_HOLD_MARGIN) -extract_args "-ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules"
