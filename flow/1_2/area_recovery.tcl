# Cell area given back on the routed block

# The repairs before routing size cells for the setup that the placement and global-route
# estimates foretell, and the global routes of run 11 read setup 36 ps worse at SS than the routed
# extraction. Once routed, cells off the critical paths are sized down to the setup margin of the
# routed repair, and the nets that this moved are routed again.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
global_route -start_incremental
repair_timing -recover_power 100 -setup_margin $::env(AREA_RECOVERY_MARGIN)

# Slew and load on the extracted wires. No repair after the hold repair on the global routes looks
# at them, and in run 14 a delay cell in front of two macro inputs drove them at 320.3 ps at SS,
# over the kit's 320 ps. The 5% margin covers the gap between this extraction and sign-off's.
repair_design -slew_margin 5 -cap_margin 5
detailed_placement
global_route -end_incremental
detailed_route {*}$::all_args
