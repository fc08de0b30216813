# Cedar-EMT release 1.2 layout settings, on top of those of 1.0

include $(dir $(DESIGN_CONFIG))config.mk

# The whole patched design of release 1.1
export SYNTH_NETLIST_FILES = $(PROJECT)/build/eco/synth/cedar_emt.v

# The clock-tree hook runs the project's own pair-skew check
export PROJECT_DIR = $(PROJECT)

include $(FLOW_DIR)/1_2/cts.mk
include $(FLOW_DIR)/1_2/route.mk
