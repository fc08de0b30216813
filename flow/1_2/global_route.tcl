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

# Clock trunk on M6 and M7
# The nets from the root down to the tree builder's last level run up to 200 um along the spine,
# and the router put most of their length on M4. On M6 and M7, whose wires have about half the
# resistance, the registers' clock came 5.3 ps earlier at SS and 4.4 ps at FF on the global routes
# (runs/12_release_1_2.rst, Latency attempts). The walk stops at nets that reach a leaf driver, a
# clock gate or a register, and passes over the macro branches that tap the trunk.
set block [ord::get_db_block]
set roots {}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {![string match macro_clock_* [[$iterm getInst] getName]]} {
    lappend roots [$iterm getInst]
  }
}
if {[llength $roots] != 1} {
  error "expected one root buffer on the clock pin's net, found [llength $roots]"
}
set trunk {}
set nets [list [[[lindex $roots 0] findITerm Y] getNet]]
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
