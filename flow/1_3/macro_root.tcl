# Macro root

# macro_clock.tcl hangs most macro branches on the root's net, which then carries about 30 fF of
# branch load beside the trunk. Here they move to a buffer of their own on the clock pin's net,
# so that the root drives the trunk alone. The buffer is a BUFx12, whose input is half that of a
# BUFx12f or BUFx24, because every fF on the pin's net, which the top's driver carries 104 um,
# delays the whole tree.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_net [[$block findBTerm clk] getNet]
set root [clock_root_buffer $block]
set root_net [[$root findITerm Y] getNet]

# 10 um east of the root, which keeps its current off the root's rail
lassign [$root getLocation] x y
set macro_root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] macro_clock_root]
$macro_root setLocation [expr {$x + round(10.0 * $dbu)}] $y
$macro_root setPlacementStatus PLACED
set macro_root_net [odb::dbNet_create $block macro_clock_root_net]
$macro_root_net setSigType CLOCK
[$macro_root findITerm A] connect $port_net
[$macro_root findITerm Y] connect $macro_root_net

set moved 0
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {![string match macro_clock_*_branch [$inst getName]]} {
    continue
  }
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $macro_root_net
  $inst setDoNotTouch 1
  incr moved
}
set_dont_touch [get_cells macro_clock_root]

# With the branches gone the root drives the trunk alone, and a BUFx12 serves. Its smaller input
# on the clock pin's net takes the FF arrival down a little, while its weaker drive makes SS later:
# on the global routes of run 15 this moved the registers' mean arrival by +5.6 ps at SS and
# -0.3 ps at FF, which 1.1's latency at SS needed and its latency at FF allowed.
$root setDoNotTouch 0
$root swapMaster [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
puts "Macro clocks: $moved branches moved from the root's net to their own buffer on the clock pin's net"
