# Root padding to the latency of release 1.1

# The top balances its copies of the block to the mean register clock arrival of 1.1, so the tree
# must come out neither earlier nor later than that once routed. One or two pad cells between the
# clock pin and the root take up the difference, the chain that comes nearest at both corners.
# They delay the registers and every macro branch alike, and the port budgets count from the mean
# register arrival, so they move no slack. This runs on the global routes, whose estimate comes
# nearest the routed extraction, where the placement estimate read the tree up to 60 ps early. In
# runs 13 to 15 of the 1.2 record the routed tree still came out 2.3 to 4.7 ps later at SS and 2.4
# to 4.1 ps later at FF than this estimate, so the pad aims the most of that below 1.1's latency.
set block [ord::get_db_block]
set targets [list [expr {$::env(CLOCK_LATENCY_SS) - $::env(CLOCK_LATENCY_DRIFT_SS)}] \
               [expr {$::env(CLOCK_LATENCY_FF) - $::env(CLOCK_LATENCY_DRIFT_FF)}]]
set pad_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
               BUFx12f_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L}

# Every 20th register clock pin, which gives the mean within about a picosecond
set sample {}
set index 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [incr index] % 20 == 0} {
    lappend sample [get_pins [$inst getName]/CLK]
  }
}

proc mean_arrivals {pins} {
  estimate_parasitics -global_routing
  set means {}
  foreach scene {slow fast} {
    set sum 0.0
    foreach pin $pins {
      with_output_to_variable text {report_arrival -scene $scene $pin}
      if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin] in $scene"
      }
      set sum [expr {$sum + ($early + $late) / 2.0}]
    }
    lappend means [expr {$sum / [llength $pins]}]
  }
  return $means
}

proc latency_miss {means targets} {
  tcl::mathfunc::max {*}[lmap mean $means target $targets {expr {abs($mean - $target)}}]
}

# Chain of pad cells from the clock pin to the loads it had, replacing any chain before it. Macro
# branches that tap the clock pin's net are kept from resizing, so they are released to move.
set port_net [[$block findBTerm clk] getNet]
set roots [$port_net getITerms]
set box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
proc move_roots {roots net} {
  foreach iterm $roots {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $kept
  }
}
proc pad_chain {masters} {
  upvar 1 block block port_net port_net roots roots box box
  move_roots $roots $port_net
  foreach name {clock_root_pad_1 clock_root_pad_0} {
    if {[set inst [$block findInst $name]] ne "NULL"} {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
  set driver_net $port_net
  set index 0
  foreach master $masters {
    set pad [odb::dbInst_create $block [[ord::get_db] findMaster $master] clock_root_pad_$index]
    set net [odb::dbNet_create $block clock_root_pad_${index}_net]
    $net setSigType CLOCK
    [$pad findITerm A] connect $driver_net
    [$pad findITerm Y] connect $net
    $pad setLocation [expr {[$box xMin] + $index * 2 * [[$pad getMaster] getWidth]}] \
      [expr {[$box yMax] + 2 * [[$pad getMaster] getHeight]}]
    $pad setPlacementStatus PLACED
    set driver_net $net
    incr index
  }
  move_roots $roots $driver_net
}

set means [mean_arrivals $sample]
puts [format "Latency: no pad, mean arrival %.1f ps at SS and %.1f ps at FF, against %.1f and %.1f" \
        {*}$means {*}$targets]
set best {}
set best_miss [latency_miss $means $targets]
set chains [lmap cell $pad_cells {list $cell}]
foreach first $pad_cells {
  foreach second $pad_cells {
    lappend chains [list $first $second]
  }
}
foreach chain $chains {
  pad_chain $chain
  set means [mean_arrivals $sample]
  set miss [latency_miss $means $targets]
  if {$miss < $best_miss} {
    set best $chain
    set best_miss $miss
  }
}
pad_chain $best
foreach inst [$block getInsts] {
  if {[string match clock_root_pad_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
set means [mean_arrivals $sample]
puts [format "Latency: pad %s, mean arrival %.1f ps at SS and %.1f ps at FF, %.1f ps from the aim" \
        [expr {[llength $best] ? [join $best " and "] : "none"}] {*}$means $best_miss]
