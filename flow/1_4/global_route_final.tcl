# After global routing of release 1.4, as in 1.2 with the macro windows read again
set here [file dirname [info script]]
global_route -start_incremental
source [file join $here .. 1_2 hold_chains.tcl]
source [file join $here .. 1_2 clock_latency.tcl]
detailed_placement
global_route -end_incremental

# Macro windows on the global routes, once the pads are routed too
global_route -start_incremental
source [file join $here macro_windows.tcl]
detailed_placement
global_route -end_incremental

# Cells off the critical paths sized down for area and power, since the routed block keeps over
# 50 ps of setup at SS, and then the ends that this and the single delay cells left short of the
# hold margin. The flow's own power recovery can't run here, because it reports power with
# several corners loaded.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -recover_power 100
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental

# The hold repair also pads ends that meet its margin narrowly, by an allowance of its own, and its
# later cells leave some earlier ones on the same path with little to do. On the global routes of
# run 11, 1,386 of the 2,670 hold cells could each go and leave their ends 10 ps of hold at both
# corners.
estimate_parasitics -global_routing
global_route -start_incremental
source [file join $here .. 1_2 hold_recovery.tcl]
global_route -end_incremental
source [file join $here .. global_route_final.tcl]
