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

# The flow's extraction reads the long macro clock branches about 16% faster than sign-off's
# (north pair 0 at the fast corner: repeater and leaf stages 41 and 37 ps, against 49 and 43), which
# left four macro inputs 1.7 ps short of hold at sign-off while the flow saw 10.8 ps. The branch
# cells and nets are therefore timed 20% late in the flow, which brings those stages within 2 ps
# of sign-off's.
set macro_clock_cells [get_cells macro_clock_*]
set macro_clock_nets [get_nets macro_clock_*_net]
if {![llength $macro_clock_cells] || ![llength $macro_clock_nets]} {
  error "no macro clock branches"
}
set_timing_derate -late 1.20 -cell_delay $macro_clock_cells
set_timing_derate -late 1.20 -net_delay $macro_clock_nets

# Timing repair at both corners
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
