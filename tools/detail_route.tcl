# Repair on extracted wires, after the detailed route

# laypnr's routed repair sizes and buffers on its own extraction, then routes and extracts again
# and keeps only the rounds that gain. The margins cover the gap to sign-off's extraction, which
# read hold 5 ps worse than the flow did on the first routed block.
repair_routed_timing -setup_margin 10 -hold_margin 10 \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
