# Global routing of release 1.2
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/1_2/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/1_2/global_route_final.tcl

# Mean register clock arrival of release 1.1 at SS and FF, in ps, which the root is padded to
export CLOCK_LATENCY_SS = 312.6
export CLOCK_LATENCY_FF = 185.9

# How much later the routed tree comes out than the estimate on the global routes, in ps
export CLOCK_LATENCY_DRIFT_SS = 4.7
export CLOCK_LATENCY_DRIFT_FF = 4.1

# Delay cells, which 1.0 leaves barred, for the repair on the global routes
export HOLD_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L


# Hold left at the ends behind a hold cell before it is taken out again, in ps, which is the margin
# of the repair on the routed block
export HOLD_RECOVERY_MARGIN = 10

# Setup slack kept when cells are sized down for area on the routed block, in ps, which is the
# margin of the repair on the routed block
export AREA_RECOVERY_MARGIN = 10
