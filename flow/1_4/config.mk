# Cedar-EMT release 1.4 layout settings: the 1.5 GHz grade of the release 1.3 block
# The Makefile gives PROJECT on make's command line, as for release 1.3.

include $(PROJECT)/flow/config.mk

# The 1.4 design, synthesized at 666.6 ps
export SYNTH_NETLIST_FILES = $(PROJECT)/build/1_4/synth/cedar_emt.v
export SDC_FILE            = $(PROJECT)/constraints/func_1_4.sdc

# The clock-tree hook runs the project's own pair-skew check
export PROJECT_DIR = $(PROJECT)

include $(FLOW_DIR)/1_2/cts.mk
include $(FLOW_DIR)/1_2/route.mk

export FUNCTIONAL_SDC        = $(PROJECT)/constraints/func_1_4.sdc
export POST_CTS_TCL          = $(FLOW_DIR)/1_4/cts.tcl
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/1_4/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/1_4/global_route_final.tcl
