# Routing layers
# Signals stay on M2 to M7, clocks on M4 to M7. M8 and M9 carry only the grid.
set_routing_layers -signal M2-M7 -clock M4-M7

# Capacity kept back for detailed routing
# M2 and M3 hold the pin access of the spine's cells. M4 to M7 reach no cell pin and no macro pin
# but the M4 pins in the channels, so they keep back only the room of the vias that pass them.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.1

# Return crossbar on M6 and M7
# The long nets of the return crossbar, from the capture registers at the pair mouths to the half
# and centre stages, go on M6 and M7, which run over the macro rows. The spine's M2 to M4 then stay
# with its own short nets.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set return_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver ""
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {![regexp {u_pair\.capture|u_return\.|u_overflow_return\.} $driver]} {
    continue
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set span [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
  if {$span >= 30.0} {
    lappend return_nets [$net getName]
  }
}
if {![llength $return_nets]} {
  error "no return crossbar net found"
}
set_net_routing -layers M6-M7 [get_nets $return_nets]
puts "Return crossbar: [llength $return_nets] nets on M6 and M7"
