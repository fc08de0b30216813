# ECC event counts spliced into the routed 1.0 block
#
# The cells of emt_status, synthesized alone, go between the last transport stage and the result
# registers. Every start cell stays where it is and keeps its connections, but for the 33 NOR2
# inputs that now take the override. The new flops hang on the result registers' clock leaves,
# which no clock gate drives, and join scan chains 13 to 15 at the east end.
read_db $::env(START_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set results $::env(RESULTS_DIR)

# Incremental global route
# The router follows every net that the edits below touch, from the guides of the 1.0 route.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.1
global_route -start_incremental

# Helpers
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc centre_of {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in the start database"
  }
  return $inst
}

proc result_register {bit} {
  find_inst "u_result.res_data\[$bit\]\$_SDFF_PP0_"
}

proc transport_register {bit} {
  find_inst "u_reorder.transport\[8\].beat_q\[$bit\]\$_DFF_P_"
}

# Result register input gates
# Each D input of res_data is fed, through hold buffers, by a NOR2 of the transport stage's QN and
# the inverted present signal. The gate is found from the register, and its beat pin is the one
# on the transport flop's QN net.
proc result_gate {bit} {
  set gate [[driver_of [[[result_register $bit] findITerm D] getNet]] getInst]
  while {[regexp {^(BUF|HB)} [[$gate getMaster] getName]]} {
    set gate [[driver_of [[$gate findITerm A] getNet]] getInst]
  }
  if {![string match NOR2* [[$gate getMaster] getName]]} {
    error "res_data\[$bit\] is fed by [$gate getName] ([[$gate getMaster] getName]), not by a NOR2"
  }
  set beat_net [[[transport_register $bit] findITerm QN] getNet]
  set beat_pin ""
  set present_pin ""
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[$iterm getNet] eq $beat_net} {
      set beat_pin $iterm
    } else {
      set present_pin $iterm
    }
  }
  if {$beat_pin eq "" || $present_pin eq ""} {
    error "[$gate getName] does not take the QN of transport stage 8 bit $bit"
  }
  list $gate $beat_pin $present_pin
}

# Splice points
set replaced {123}
for {set bit 31} {$bit >= 0} {incr bit -1} {
  lappend replaced $bit
}
set read_bits {127 126 125 124 121 120}

set port_nets {}
foreach bit [concat $replaced $read_bits] {
  lassign [result_gate $bit] gate beat_pin present_pin
  dict set beat_pins $bit $beat_pin
  dict set port_nets beat_n($bit) [$beat_pin getNet]
}
lassign [result_gate 0] gate beat_pin present_pin
set anchor [centre_of $gate]

# Reset tap
# The counters take rst_n itself, as the result registers do. The tap is the copy of rst_n, through
# buffers only, that comes nearest the result gates.
set rst_n ""
set best ""
set nets [list [[$block findBTerm rst_n] getNet]]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set length [distance [centre_of $inst] $anchor]
      if {$best eq "" || $length < $best} {
        set best $length
        set rst_n $net
      }
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
  }
  set nets $next
}
puts "Splice: rst_n from [$rst_n getName], which reaches [format %.1f [expr {$best / double($dbu)}]] um from the result gates"

# Unit netlist
# The flat netlist of emt_status_splice holds cell instances and wires only. Any other statement
# is an error, so that nothing of the unit is dropped unseen.
set file [open $::env(UNIT_NETLIST)]
set text [read $file]
close $file
regsub -all {/\*.*?\*/} $text {} text
regsub {module[^;]*;} $text {} text
set cells {}
set cell ""
foreach line [split $text \n] {
  set line [string trim $line]
  if {$line eq "" || [regexp {^(input|output|wire|endmodule)\M} $line]} {
    continue
  }
  if {[regexp {^(\S+)\s+\\?(\S+)\s*\($} $line -> master name]} {
    set cell $name
    dict set cells $name master $master
    dict set cells $name pins {}
  } elseif {$cell ne "" && [regexp {^\.(\w+)\(\\?([^ )]+)\s*\),?$} $line -> pin net]} {
    dict set cells $cell pins $pin $net
  } elseif {$line eq ");"} {
    set cell ""
  } else {
    error "unparsed line in the unit netlist: $line"
  }
}
puts "Splice: [dict size $cells] cells in the unit netlist"

# Nets of the unit's ports
dict set port_nets clk ""
dict set port_nets rst_n $rst_n
dict set port_nets valid_n [[[find_inst "u_reorder.valid\[8\]\$_DFF_P_"] findITerm QN] getNet]
foreach {port bit} {op_n[3] 127 op_n[2] 126 op_n[1] 125 op_n[0] 124 error_n 123 flags_n[1] 121 flags_n[0] 120} {
  dict set port_nets $port [dict get $port_nets beat_n($bit)]
}
for {set bit 0} {$bit < 32} {incr bit} {
  dict set port_nets payload_n\[$bit\] [dict get $port_nets beat_n($bit)]
}

# Names from the unit netlist keep their brackets escaped, as the database holds every other
# escaped name, so that no netlist or parasitics writer reads them as bus bits.
proc database_name {name} {
  string map [list "\[" "\\\[" "\]" "\\\]"] $name
}

# The override outputs get nets of their own, and the NOR2 inputs move onto them.
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] [database_name $name]]
  if {$net eq "NULL"} {
    error "net $name exists already"
  }
  return $net
}

dict set port_nets status_error_n [new_net u_status.status_n\[123\]]
for {set bit 0} {$bit < 32} {incr bit} {
  dict set port_nets status_payload_n\[$bit\] [new_net u_status.status_n\[$bit\]]
}
dict for {bit iterm} $beat_pins {
  if {$bit in $replaced} {
    $iterm disconnect
    if {$bit == 123} {
      $iterm connect [dict get $port_nets status_error_n]
    } else {
      $iterm connect [dict get $port_nets status_payload_n\[$bit\]]
    }
  }
}

# Cells
# Flops become scan flops of the same size and flavour, as in the 1.0 block. The unit's other
# cells keep their masters. Names stay under u_status, so that the registers pair with those of a
# synthesis of the whole patched design.
set internal {}
set flops {}
set added {}
dict for {name cell} $cells {
  set master_name [dict get $cell master]
  if {[regexp {^DFFHQNx([0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> size flavour]} {
    set master_name SDFHx$size$flavour
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name for $name"
  }
  if {![string match u_status.* $name]} {
    set name u_status.splice$name
  }
  set name [database_name $name]
  if {[$block findInst $name] ne "NULL"} {
    error "instance $name exists already"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend added $inst
  if {[string match SDFH* $master_name]} {
    lappend flops $inst
  }
  dict for {pin net_name} [dict get $cell pins] {
    if {[dict exists $port_nets $net_name]} {
      set net [dict get $port_nets $net_name]
      if {$net eq ""} {
        continue
      }
    } else {
      if {![dict exists $internal $net_name]} {
        set local [expr {[string match u_status.* $net_name] ? $net_name : "u_status.splice$net_name"}]
        dict set internal $net_name [new_net $local]
      }
      set net [dict get $internal $net_name]
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$master_name has no pin $pin"
    }
    $iterm connect $net
  }
}
puts "Splice: [llength $added] cells added, [llength $flops] of them flops, [dict size $internal] nets inside the unit"

# Placement
# Each new cell starts at the mean place of the start cells that it connects to, and then of its
# new neighbours, a few times over. Nets of wide fan-out, such as the reset, don't pull. Legalization then puts it in the nearest free sites, with every
# start cell locked.
set new_names {}
foreach inst $added {
  dict set new_names [$inst getName] 1
}
foreach inst $added {
  $inst setLocation {*}$anchor
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $added {
    set xs 0
    set ys 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 12} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        lassign [$neighbour getLocation] x y
        set weight [expr {[dict exists $new_names [$neighbour getName]] ? 1 : 4}]
        set xs [expr {$xs + $weight * $x}]
        set ys [expr {$ys + $weight * $y}]
        incr count $weight
      }
    }
    if {$count} {
      $inst setLocation [expr {$xs / $count}] [expr {$ys / $count}]
    }
  }
}

remove_fillers
set statuses {}
foreach inst [$block getInsts] {
  if {[dict exists $new_names [$inst getName]]} {
    $inst setPlacementStatus PLACED
    continue
  }
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "COVER"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement -max_displacement {40 10}
foreach inst [$block getInsts] {
  if {[dict exists $statuses [$inst getName]]} {
    $inst setPlacementStatus [dict get $statuses [$inst getName]]
  }
}
set moved 0
foreach inst $added {
  set move [distance [centre_of $inst] $anchor]
  if {$move > $moved} {
    set moved $move
  }
}
puts "Splice: new cells placed, the farthest [format %.1f [expr {$moved / double($dbu)}]] um from the result gates"

# Clock and scan enable
# Each new flop takes the clock leaf and the scan-enable net of the nearest result register whose
# leaf has fewer than three new flops yet, so that no leaf gets much more load.
set result_flops {}
for {set bit 0} {$bit < 128} {incr bit} {
  lappend result_flops [result_register $bit]
}
set leaves {}
foreach flop $flops {
  set nearest ""
  set best ""
  foreach register $result_flops {
    set leaf [[$register findITerm CLK] getNet]
    if {[dict exists $leaves [$leaf getName]] && [dict get $leaves [$leaf getName]] >= 3} {
      continue
    }
    set length [distance [centre_of $register] [centre_of $flop]]
    if {$best eq "" || $length < $best} {
      set best $length
      set nearest $register
    }
  }
  set leaf [[$nearest findITerm CLK] getNet]
  [$flop findITerm CLK] connect $leaf
  [$flop findITerm SE] connect [[$nearest findITerm SE] getNet]
  dict incr leaves [$leaf getName]
}
puts "Splice: the new flops hang on [dict size $leaves] clock leaves of the result registers"

# Scan chains
# The new flops join chains 13 to 15, which reach the east end, in groups of even size so that each
# chain keeps its inversion parity. A group is split in at the hop of its chain that it lengthens
# least, walked nearest first from the flop before that hop.
set chains {}
set file [open $::env(SCAN_ORDER)]
while {[gets $file line] >= 0} {
  if {[regexp {^#} $line]} {
    continue
  }
  if {[regexp {^chain (\d+) length (\d+) } $line -> chain length]} {
    dict set chains $chain {}
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    dict lappend chains $chain [find_inst $name]
  } else {
    error "unparsed line in the scan order: $line"
  }
}
close $file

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

proc path_length {path} {
  set total 0
  for {set index 1} {$index < [llength $path]} {incr index} {
    incr total [distance [centre_of [lindex $path $index-1]] [centre_of [lindex $path $index]]]
  }
  return $total
}

# Groups by height, south to north, matched to the chains in the order of their mean height at
# the east end
set sorted [lsort -command {apply {{a b} {
  expr {[lindex [centre_of $a] 1] - [lindex [centre_of $b] 1]}
}}} $flops]
set sizes {13 10 14 10 15 12}
if {[llength $flops] != 32} {
  error "expected 32 new flops, found [llength $flops]"
}
set east [expr {[lindex $anchor 0] - 40 * $dbu}]
set heights {}
foreach {chain size} $sizes {
  set total 0
  set count 0
  foreach inst [dict get $chains $chain] {
    lassign [centre_of $inst] x y
    if {$x >= $east} {
      incr total $y
      incr count
    }
  }
  if {!$count} {
    error "chain $chain has no flop within 40 um of the result gates"
  }
  lappend heights [list $chain [expr {$total / $count}]]
}
set order [lmap pair [lsort -integer -index 1 $heights] {lindex $pair 0}]

set start 0
set stitched {}
foreach chain $order {
  set size [dict get $sizes $chain]
  set group [lrange $sorted $start [expr {$start + $size - 1}]]
  incr start $size
  set members [dict get $chains $chain]

  # Best hop, never past the last flop, whose output reaches scan_out
  set best ""
  set best_cost ""
  set best_path {}
  for {set index 0} {$index < [llength $members] - 1} {incr index} {
    set before [lindex $members $index]
    set after [lindex $members $index+1]
    if {[lindex [centre_of $before] 0] < $east} {
      continue
    }
    set path [walk $group [centre_of $before]]
    set cost [expr {[path_length [list $before {*}$path $after]] - [distance [centre_of $before] [centre_of $after]]}]
    if {$best_cost eq "" || $cost < $best_cost} {
      set best $index
      set best_cost $cost
      set best_path $path
    }
  }
  if {$best eq ""} {
    error "no hop of chain $chain lies near the result gates"
  }

  # Split in: the flop after the hop keeps its SI net for the group's first flop, and takes the
  # group's last QN instead.
  set after [lindex $members $best+1]
  set si [$after findITerm SI]
  set net [$si getNet]
  $si disconnect
  foreach inst $best_path {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  $si connect $net
  dict set chains $chain [linsert $members $best+1 {*}$best_path]
  lappend stitched "chain $chain: [llength $best_path] flops after [[lindex $members $best] getName], [format %.1f [expr {$best_cost / double($dbu)}]] um more"
}
foreach line $stitched {
  puts "Splice: $line"
}

# Chain order
set order_file [open $results/scan_chains_eco.txt w]
puts $order_file "# Scan chains after the ECC event-count ECO, with their flops in shift order from scan_in to scan_out."
puts $order_file "# Every scan flop inverts, and a chain of odd length ends in an inverter."
dict for {chain members} $chains {
  puts $order_file "chain $chain length [llength $members] scan_in\[$chain\] scan_out\[$chain\]"
  foreach inst $members {
    puts $order_file "  [$inst getName]"
  }
}
close $order_file

# Every new cell must be wired and placed.
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
  if {![$inst isPlaced]} {
    error "[$inst getName] is not placed"
  }
}
global_connect

# Nets to route again
# Every net on a new cell is new or has new pins, the beat nets have lost their NOR2 pins to the
# override, and the split hops of the chains have moved to the new flops. Their old wires go, and
# the router routes them anew.
set touched {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
set wires 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wires
  }
}
puts "Splice: [dict size $touched] nets to route, $wires of them with wires of the 1.0 route"
set names [open $results/eco_nets.txt w]
foreach name [dict keys $touched] {
  puts $names $name
}
close $names

global_route -end_incremental -congestion_report_file $results/eco_congestion.rpt

set names [open $results/eco_cells.txt w]
foreach inst $added {
  puts $names [$inst getName]
}
close $names

write_db $results/eco_1_splice.odb
