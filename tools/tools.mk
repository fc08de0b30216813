# Tool invocations, included by the top-level Makefile

GATESYN ?= gatesyn
LAYPNR  ?= /usr/local/bin/laypnr

# Synthesis: $(call synthesize,OUTPUT FOLDER,SOURCES)
synthesize = PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_OUT=$(1) SYNTH_TOP=cedar_emt \
  SYNTH_FILES="$(abspath $(2))" SYNTH_SDC=$(abspath constraints/func.sdc) SYNTH_THREADS=$(THREADS) \
  $(GATESYN) tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }

# Layout steps of the flow, and scripts on its databases
LAYOUT_TOOL_FILES = tools/tools.mk tools/parasitics.tcl tools/detail_route.tcl
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(abspath $(FLOW_BUILD)) NUM_CORES=$(THREADS) OPENROAD_EXE=$(LAYPNR) \
  LAYER_PARASITICS_FILE=$(abspath tools/parasitics.tcl) POST_DETAIL_ROUTE_TCL=$(abspath tools/detail_route.tcl)
layout_script = $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit
