# Scan chains by clock branch

# After the tree, the chains are drawn again from the leaves west to east, so that a chain takes
# whole leaves and splits one only where its length ends. The chains stay within one flop of each
# other, and each keeps its last flop, whose output reaches scan_out through cells that synthesis
# and repair may share with functional loads. Within a chain the leaves, and within a leaf the
# gate copies, are walked from the latest clock at the fast corner to the earliest, so that a hop
# between them is captured no later than it is launched.
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

# Chains of the stitch after placement
set lasts {}
set firsts {}
set flops {}
set chain -1
set file [open $results/scan_chains.txt]
while {[gets $file line] >= 0} {
  if {[regexp {^#} $line]} {
    continue
  }
  if {[regexp {^chain (\d+) length (\d+) } $line -> chain length]} {
    continue
  }
  if {![regexp {^  (\S+)$} $line -> name]} {
    error "unparsed line in scan_chains.txt: $line"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "scan flop $name of chain $chain is not in the design"
  }
  lappend flops $inst
  if {![dict exists $firsts $chain]} {
    dict set firsts $chain $inst
  }
  dict set lasts $chain $inst
}
close $file
set chains [dict size $lasts]

proc centre_of {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Nearest-neighbour walk through some flops from a point
proc walk {insts from} {
  set path {}
  while {[llength $insts]} {
    set best 0
    set best_distance ""
    for {set index 0} {$index < [llength $insts]} {incr index} {
      set length [distance $from [centre_of [lindex $insts $index]]]
      if {$best_distance eq "" || $length < $best_distance} {
        set best $index
        set best_distance $length
      }
    }
    set inst [lindex $insts $best]
    lappend path $inst
    set from [centre_of $inst]
    set insts [lreplace $insts $best $best]
  }
  return $path
}

proc fast_arrival {inst} {
  with_output_to_variable text {report_arrival -scene fast [get_pins [$inst getName]/CLK]}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [$inst getName]/CLK at the fast corner"
  }
  expr {($early + $late) / 2.0}
}

# Leaf driver and gate copy (or buffer, for an ungated flop) of each flop
set fixed [dict values $lasts]
array unset leaf_flops
foreach inst $flops {
  if {[lsearch -exact $fixed $inst] >= 0} {
    continue
  }
  set copy [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
  set input [$copy findITerm [expr {[string match ICG* [[$copy getMaster] getName]] ? "CLK" : "A"}]]
  set leaf [[[$input getNet] getFirstOutput] getInst]
  if {![string match clock_leaf_* [$leaf getName]]} {
    error "scan flop [$inst getName] hangs on [$leaf getName], which is no leaf driver"
  }
  dict lappend leaf_flops($leaf) [$copy getName] $inst
}
set leaves [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} \
              [array names leaf_flops]]

# Flops west to east by leaf, then cut into chains of balanced length
set ordered {}
foreach leaf $leaves {
  dict for {copy insts} $leaf_flops($leaf) {
    foreach inst $insts {
      lappend ordered [list $leaf $copy $inst]
    }
  }
}
set total [expr {[llength $ordered] + $chains}]
set start 0
set members {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$total / $chains + ($chain < $total % $chains) - 1}]
  dict set members $chain [lrange $ordered $start [expr {$start + $length - 1}]]
  incr start $length
}

# Scan-in nets of the stitch, and its old hops
set starts {}
dict for {chain inst} $firsts {
  dict set starts $chain [[$inst findITerm SI] getNet]
}
set old_nets {}
foreach inst $flops {
  set si [$inst findITerm SI]
  if {[$si getNet] ne "NULL"} {
    dict set old_nets [[$si getNet] getName] 1
  }
  $si disconnect
}

# Each chain's leaves and copies, latest first
set order [open $results/scan_chains_cts.txt w]
puts $order "# Scan chains after the clock tree, with their flops in shift order from scan_in to scan_out."
puts $order "# Every scan flop inverts, and a chain of odd length ends in an inverter."
set hops 0
dict for {chain entries} $members {
  set groups {}
  foreach entry $entries {
    lassign $entry leaf copy inst
    dict lappend groups $leaf $copy $inst
  }
  set keyed {}
  dict for {leaf pairs} $groups {
    set by_copy {}
    foreach {copy inst} $pairs {
      dict lappend by_copy $copy $inst
    }
    set copy_keys {}
    dict for {copy insts} $by_copy {
      lappend copy_keys [list [fast_arrival [lindex $insts 0]] $insts]
    }
    set copy_keys [lsort -real -decreasing -index 0 $copy_keys]
    lappend keyed [list [lindex $copy_keys 0 0] [lmap item $copy_keys {lindex $item 1}]]
  }
  set from [centre_of [$block findBTerm scan_in\[$chain\]]]
  set path {}
  foreach leaf [lsort -real -decreasing -index 0 $keyed] {
    foreach insts [lindex $leaf 1] {
      set part [walk $insts $from]
      lappend path {*}$part
      set from [centre_of [lindex $part end]]
    }
    incr hops
  }
  lappend path [dict get $lasts $chain]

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

# Buffers of the old hops that now drive nothing, back to the flop outputs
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
puts "Scan chains by clock branch: [llength $leaves] leaves, $hops leaf groups over $chains chains,\
  $removed unloaded buffers removed"
