# Global route of release 1.2
source [file join [file dirname [info script]] .. global_route.tcl]

# Delay cells for the hold repair on global routes
# The stage bars the cells of DONT_USE_CELLS again just before its repair, so the list is given as
# names with the delay cells taken out. Without them the hold repair of the first route put 2,654
# buffers, in chains of about eight, on 335 ends.
set hold_cells [get_lib_cells $::env(HOLD_CELLS)]
set barred {}
foreach cell [get_lib_cells $::env(DONT_USE_CELLS)] {
  if {[lsearch -exact $hold_cells $cell] < 0} {
    lappend barred [get_name $cell]
  }
}
set ::env(DONT_USE_CELLS) [lsort -unique $barred]
unset_dont_use $hold_cells
