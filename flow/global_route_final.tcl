# Slack after the repairs
# The repairs reroute the nets they touch with the nets around any overflow, which leaves fewer
# edges over capacity than a full route of all nets again, so the routes are kept as they are.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max
