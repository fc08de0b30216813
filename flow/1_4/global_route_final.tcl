# After global routing of release 1.4: the steps of 1.2, then the macro windows read on the wires
# that detailed routing starts from
set windows [file join [file dirname [info script]] macro_windows.tcl]
source [file join [file dirname [info script]] .. 1_2 global_route_final.tcl]
source $windows
