# After the clock tree
source [file join [file dirname [info script]] macro_clock.tcl]
source [file join [file dirname [info script]] scan_restitch.tcl]

# Constraints with the built tree
# The port budgets count from the mean clock arrival at the registers, which is known only now.
set ::clock_tree_built 1
source $::env(FUNCTIONAL_SDC)

# scan_en is left free for the repairs, so that hold is mended on the shift paths into SI too,
# which the functional case analysis switches off. Its setup is cut at the functional clock because
# it changes only between shift and capture, and sign-off times it in scan shift at 10 ns.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# Timing repair at both corners
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
