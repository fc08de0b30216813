# Cedar-EMT layout settings for OpenROAD-flow-scripts

PROJECT := $(abspath $(dir $(DESIGN_CONFIG))..)
FLOW_DIR := $(PROJECT)/flow

export DESIGN_NAME     = cedar_emt
export DESIGN_NICKNAME = cedar_emt
export PLATFORM        = asap7

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(PROJECT)/build/synth/cedar_emt.v
export SDC_FILE            = $(PROJECT)/constraints/func.sdc

# Libraries
# LVT comes first, so that it sets the flops and clock buffers, and SLVT is there for repair.
export ASAP7_USE_VT    = LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform sets this list with a plain assignment, so it is overridden here. SDF is freed for
# the scan flops that replace the plain ones. SLVT flops and clock gates stay out, and so does
# DFFHQx4, which has no scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DFFASRHQN* \
                                 DHL* DLL* SDFL* *DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL

# M8 and M9 get a resistance, which the platform leaves out
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/setRC.tcl

export SKIP_REPORT_METRICS = 1

include $(FLOW_DIR)/floorplan.mk
include $(FLOW_DIR)/place.mk
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
include $(FLOW_DIR)/final.mk
