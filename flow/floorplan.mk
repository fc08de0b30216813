# Floorplan

# The core is as wide as a macro row (18 macros, 9 pin channels, 8 gaps and the two end halos) and
# 769 rows tall, which leaves the standard cells, scan flops and taps included, 61.9% of the area
# that macros and halos leave (9,948 um2 over 16,067 um2). The north row sits 6 nm below the top
# edge, so that the pins of its mirrored macros lie on the M4 tracks. Die and core are the same,
# since the grid has no ring and the pins sit on the core edge.
export DIE_AREA  = 0 0 426.978 207.630
export CORE_AREA = 0 0 426.978 207.630

export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export TAPCELL_TCL          = $(FLOW_DIR)/taps.tcl
export PDN_TCL              = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL         = $(FLOW_DIR)/supply_pins.tcl
