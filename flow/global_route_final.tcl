# Routes after the repairs
# The repairs reroute only the nets that they touch, which leaves the overflow that their new
# cells bring. One more full route spreads it again.
global_route -congestion_iterations 100 -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
write_guides $::env(RESULTS_DIR)/route.guide

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max
