# hold and setup repaired on extracted wires after detailed routing, routed again in place;
# the margin covers the difference to the sign-off extraction
repair_routed_timing -rounds 3 -hold_margin 10 -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
