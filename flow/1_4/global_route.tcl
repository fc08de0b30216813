# Global route of release 1.4, as in 1.2
set here [file dirname [info script]]
source [file join $here .. global_route.tcl]
source [file join $here .. 1_3 clock_root.tcl]

# The trial route of make grt-1.4-trial runs on the grid of the floorplan alone
if {![info exists ::env(GRID_ADDITIONS)] || $::env(GRID_ADDITIONS)} {
  source [file join $here grid.tcl]
}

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

# Clock trunk on M6 and M7
# The nets from the root down to the tree builder's last level run up to 200 um along the spine,
# and the router put most of their length on M4. On M6 and M7, whose wires have about half the
# resistance, the registers' clock came 5.3 ps earlier at SS and 4.4 ps at FF on the global routes
# (run record of release 1.2, Latency attempts). The walk stops at nets that reach a leaf driver, a
# clock gate or a register, and passes over the macro branches that tap the trunk.
set block [ord::get_db_block]
set trunk {}
set nets [list [[[clock_root_buffer $block] findITerm Y] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set below {}
  set inside 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [string match macro_clock_* [$inst getName]]} {
      continue
    }
    if {![string match BUF* [[$inst getMaster] getName]] || [regexp {^clock_(leaf|free)_} [$inst getName]]} {
      set inside 0
      break
    }
    lappend below [[$inst findITerm Y] getNet]
  }
  if {$inside} {
    lappend trunk [$net getName]
    lappend nets {*}$below
  }
}
set_net_routing -layers M6-M7 [get_nets $trunk]
puts "Clock trunk: [llength $trunk] nets on M6 and M7"
