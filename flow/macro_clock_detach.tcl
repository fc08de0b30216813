# Macro clock pins off the register tree

# The tree builder would balance the macro clock pins against the registers. They are taken off
# the clock net here, and macro_clock.tcl gives them their own leaf buffers once the tree stands.
set block [ord::get_db_block]
set detached 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {[$pin getNet] eq "NULL"} {
    error "macro [$inst getName] has no clock"
  }
  $pin disconnect
  incr detached
}
puts "Macro clocks: $detached pins taken off the tree"
