# Before the clock tree
source [file join [file dirname [info script]] .. macro_clock_detach.tcl]
source [file join [file dirname [info script]] clock_groups.tcl]

# The root net carries most macro branches besides the trunk, about 90 fF, which a BUFx12f at the
# root drove in 90 ps at SS on the global routes, with a slew of 114 ps.
set_cts_config -root_buf $::env(CLOCK_ROOT_CELL)
