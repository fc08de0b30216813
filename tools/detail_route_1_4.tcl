# Repair on extracted wires, after the detailed route of release 1.4

# As in release 1.2, but the cells are sized down for area on the routed extraction itself.
# extract_parasitics hands the timer nothing without -for_timing, so 1.2's step sized 11,536 to
# 12,567 cells against slacks estimated from placement. Routed setup then read -101.3 ps in 1.3's
# run 4 and -133.5 ps in its run 5, whose routed repair stalled at -130.5 ps.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
global_route -start_incremental
repair_timing -recover_power 100 -setup_margin $::env(AREA_RECOVERY_MARGIN)
repair_design -slew_margin 5 -cap_margin 5
detailed_placement
global_route -end_incremental
detailed_route {*}$::all_args

repair_routed_timing -setup_margin 10 -hold_margin 10 \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
