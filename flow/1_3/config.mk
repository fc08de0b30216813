# Cedar-EMT release 1.3 layout settings: those of release 1.2, with the grid additions of 1.3
# The Makefile gives PROJECT on make's command line, because flow/config.mk finds the project one
# folder above DESIGN_CONFIG, which here is flow/.

include $(PROJECT)/flow/config.mk

# The whole patched design of release 1.1, as synthesized for 1.2
export SYNTH_NETLIST_FILES = $(PROJECT)/build/eco/synth/cedar_emt.v

# The clock-tree hook runs the project's own pair-skew check
export PROJECT_DIR = $(PROJECT)

include $(FLOW_DIR)/1_2/cts.mk
include $(FLOW_DIR)/1_2/route.mk

export POST_CTS_TCL         = $(FLOW_DIR)/1_3/cts.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/1_3/global_route.tcl
