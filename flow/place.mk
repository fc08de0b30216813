# Placement

# The spine is the only room for cells, so the density is set just above the least that the placer
# can reach there.
export PLACE_DENSITY_LB_ADDON = 0.1
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_DIR)/scan_enable.tcl
