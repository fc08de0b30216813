# Scan chains in clock order

# The chains were stitched by location before the tree, so a hop often went from a flop on an
# early leaf to one on a late leaf, which fails hold in shift and took thousands of delay buffers.
# Each chain keeps its flops, and is walked again leaf by leaf, from the latest leaf at the fast
# corner to the earliest, so that no hop between leaves is clocked later at its capture end.
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

# Chains of the stitch, from its order file
set chains {}
set file [open $results/scan_chains.txt]
while {[gets $file line] >= 0} {
  if {[regexp {^#} $line]} {
    continue
  }
  if {[regexp {^chain (\d+) length (\d+) } $line -> chain length]} {
    dict set chains $chain {}
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "scan flop $name of chain $chain is not in the design"
    }
    dict lappend chains $chain $inst
  } else {
    error "unparsed line in scan_chains.txt: $line"
  }
}
close $file

# Centre of an instance or a block pin
proc centre_of {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Nearest-neighbour walk through some flops from a point
proc walk {flops from} {
  set left $flops
  set path {}
  while {[llength $left]} {
    set best 0
    set best_distance ""
    for {set index 0} {$index < [llength $left]} {incr index} {
      set length [distance $from [centre_of [lindex $left $index]]]
      if {$best_distance eq "" || $length < $best_distance} {
        set best $index
        set best_distance $length
      }
    }
    set inst [lindex $left $best]
    lappend path $inst
    set from [centre_of $inst]
    set left [lreplace $left $best $best]
  }
  return $path
}

# Clock arrival of each leaf net at the fast corner
set arrivals {}
dict for {chain flops} $chains {
  foreach inst $flops {
    set leaf [[$inst findITerm CLK] getNet]
    set name [$leaf getName]
    if {![dict exists $arrivals $name]} {
      dict set arrivals $name [clock_arrival [get_pins [$inst getName]/CLK] fast]
    }
  }
}

proc compare_arrival {arrivals a b} {
  set first [dict get $arrivals $a]
  set second [dict get $arrivals $b]
  expr {$first < $second ? -1 : $first > $second}
}

# Starts of the chains as stitched
set starts {}
dict for {chain flops} $chains {
  dict set starts $chain [[[lindex $flops 0] findITerm SI] getNet]
}

# Old scan-in nets, whose buffers may be left without loads
set old_nets {}
dict for {chain flops} $chains {
  foreach inst $flops {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      dict set old_nets [[$si getNet] getName] 1
    }
    $si disconnect
  }
}

set order [open $results/scan_chains_cts.txt w]
puts $order "# Scan chains after the clock tree, with their flops in shift order from scan_in to scan_out."
puts $order "# Every scan flop inverts, and a chain of odd length ends in an inverter."
dict for {chain flops} $chains {
  # Leaves of the chain, latest first
  # The last flop stays last. Its output reaches scan_out through cells that synthesis and repair
  # may share with functional loads, so that end of the chain is left as it is.
  set last [lindex $flops end]
  set leaves {}
  foreach inst [lrange $flops 0 end-1] {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set names [lsort -decreasing -command [list compare_arrival $arrivals] [dict keys $leaves]]

  set port [$block findBTerm scan_in\[$chain\]]
  set from [centre_of $port]
  set path {}
  foreach name $names {
    set part [walk [dict get $leaves $name] $from]
    lappend path {*}$part
    set from [centre_of [lindex $part end]]
  }
  lappend path $last

  set net [dict get $starts $chain]
  dict unset old_nets [$net getName]
  foreach inst $path {
    [$inst findITerm SI] connect $net
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName]_QN]
      $qn connect $net
    }
  }

  puts $order "chain $chain length [llength $path] scan_in\[$chain\] scan_out\[$chain\]"
  foreach inst $path {
    puts $order "  [$inst getName]"
  }
}
close $order

# Buffers that now drive nothing, back to the flop outputs
set removed 0
set nets [dict keys $old_nets]
while {[llength $nets]} {
  set next {}
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getBTermCount]} {
      continue
    }
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads} {
      continue
    }
    foreach inst $drivers {
      set master [$inst getMaster]
      if {![$master isBlock] && [llength [$inst getITerms]] <= 4 && [string match {BUF*} [$master getName]]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend next [[$iterm getNet] getName]
          }
        }
        odb::dbInst_destroy $inst
        incr removed
      }
    }
    if {[$net getITermCount] == 0} {
      odb::dbNet_destroy $net
    }
  }
  set nets $next
}
puts "Scan chains restitched in clock order, [dict size $arrivals] leaves, $removed unloaded buffers removed"
