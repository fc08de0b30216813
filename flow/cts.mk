# Clock tree and timing repair

# LVT buffers only, so that the tree has the flops' own threshold.
export CTS_BUF_LIST         = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE     = 24
export CTS_CLUSTER_DIAMETER = 20

export PRE_CTS_TCL  = $(FLOW_DIR)/macro_clock_detach.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl

# Port budgets follow the tree, so the repair runs in the hook, after the constraints are read again.
export SKIP_CTS_REPAIR_TIMING = 1
export FUNCTIONAL_SDC         = $(PROJECT)/constraints/func.sdc
export HOLD_SLACK_MARGIN      = 5
