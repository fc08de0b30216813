# Repair on extracted wires, after the detailed route of release 1.2

# Cells are first sized down for area on the routed block (flow/1_2/area_recovery.tcl), and then
# repaired as in 1.0. The routed repair's own -recover round was undone in run 12, because it
# changed the wires of too many nets for its rounds.
source $::env(PROJECT_DIR)/flow/1_2/area_recovery.tcl
repair_routed_timing -setup_margin 10 -hold_margin 10 \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
