# Floorplan

# The core is as wide as a macro row (18 macros, 9 pin channels, 8 gaps and the two end halos) and
# as tall as two macro rows with their inner halos (2 x 85 um) and a spine that the standard cells,
# scan flops and taps included, fill to 60.6% (9,947 um2 over 426.978 x 38.44 um). The height is
# 772 rows, the row count nearest to 62% that is an odd multiple of 24 nm, so that the pins of the
# mirrored north row lie on the M4 tracks. Die and core are the same, since the grid has no ring
# and the pins sit on the core edge.
export DIE_AREA  = 0 0 426.978 208.440
export CORE_AREA = 0 0 426.978 208.440

export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export TAPCELL_TCL          = $(FLOW_DIR)/taps.tcl
export PDN_TCL              = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL         = $(FLOW_DIR)/supply_pins.tcl
