# Clock groups by transfer

# Registers joined by a transfer with no logic between them (buffers and inverters only) and
# placed within pair_reach um of each other fall into one group, and groups are packed along the
# spine into leaf groups of at most leaf_registers registers. Each leaf group gets one leaf
# driver, which clocks one copy of every clock gate that has registers in the group and the
# group's free registers. The two registers of such a transfer then part below the leaf driver,
# and only their gate copies and wires are unshared.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pair_reach [expr {$::env(CLOCK_PAIR_REACH) * $dbu}]
set group_span [expr {$::env(CLOCK_GROUP_SPAN) * $dbu}]
set leaf_registers $::env(CLOCK_LEAF_REGISTERS)
set leaf_span [expr {$::env(CLOCK_LEAF_SPAN) * $dbu}]
set gate_registers $::env(CLOCK_GATE_REGISTERS)
set lone_registers $::env(CLOCK_LONE_REGISTERS)
set leaf_pins $::env(CLOCK_LEAF_PINS)
set run_span [expr {$::env(CLOCK_RUN_SPAN) * $dbu}]
set driver_master [[ord::get_db] findMaster $::env(CLOCK_LEAF_CELL)]
if {$driver_master eq "NULL"} {
  error "no cell $::env(CLOCK_LEAF_CELL)"
}
set root [[$block findBTerm clk] getNet]

proc is_register {inst} {
  string match SDF* [[$inst getMaster] getName]
}

proc is_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

# Register that drives a data input through buffers and inverters only, or ""
proc zero_logic_launch {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_register $inst]} {
      return $inst
    }
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc find_group {register} {
  upvar 1 parent parent
  while {$parent($register) ne $register} {
    set register $parent($register)
  }
  return $register
}

# Registers and their gates
set registers {}
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  if {$net eq $root} {
    set gate_of($inst) ""
  } elseif {$driver ne "NULL" && [is_gate [$driver getInst]] && [[[$driver getInst] findITerm CLK] getNet] eq $root} {
    set gate_of($inst) [$driver getInst]
  } else {
    error "register [$inst getName] is clocked by [$net getName], which is neither clk nor a gate on clk"
  }
  lappend registers $inst
  set parent($inst) $inst
  set x [lindex [$inst getLocation] 0]
  set span($inst) [list $x $x]
}

# Groups of registers joined by near transfers
set joined 0
foreach inst $registers {
  set launch [zero_logic_launch [$inst findITerm D]]
  if {$launch eq "" || $launch eq $inst || ![info exists parent($launch)]} {
    continue
  }
  lassign [$inst getLocation] x1 y1
  lassign [$launch getLocation] x2 y2
  if {abs($x1 - $x2) + abs($y1 - $y2) > $pair_reach} {
    continue
  }
  set a [find_group $launch]
  set b [find_group $inst]
  if {$a eq $b} {
    incr joined
    continue
  }
  set west [expr {min([lindex $span($a) 0], [lindex $span($b) 0])}]
  set east [expr {max([lindex $span($a) 1], [lindex $span($b) 1])}]
  if {$east - $west > $group_span} {
    continue
  }
  set parent($b) $a
  set span($a) [list $west $east]
  incr joined
}
array unset members
foreach inst $registers {
  lappend members([find_group $inst]) $inst
}

# Leaf groups along the spine, by the groups' mean x. Registers in no transfer group take gate
# copies of their own, by location, which hang on the nearest leaf driver.
set keyed {}
set lone {}
foreach group [array names members] {
  if {[llength $members($group)] == 1} {
    lappend lone $group
    continue
  }
  set sum 0
  foreach inst $members($group) {
    incr sum [lindex [$inst getLocation] 0]
  }
  lappend keyed [list [expr {$sum / [llength $members($group)]}] $group]
}
set leaves {}
set leaf {}
foreach entry [lsort -integer -index 0 $keyed] {
  set group [lindex $entry 1]
  lassign $span($group) west east
  if {[llength $leaf] && ([llength $leaf] + [llength $members($group)] > $leaf_registers
                          || max($east, $leaf_east) - $leaf_west > $leaf_span)} {
    lappend leaves $leaf
    set leaf {}
  }
  if {![llength $leaf]} {
    set leaf_west $west
    set leaf_east $east
  }
  set leaf_west [expr {min($leaf_west, $west)}]
  set leaf_east [expr {max($leaf_east, $east)}]
  lappend leaf {*}$members($group)
}
lappend leaves $leaf

proc centre {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}

# Registers of one gate in runs along x of at most count registers and run_span um, the runs of
# one stretch as even as the count allows
proc runs {insts count} {
  upvar 1 run_span run_span
  set sorted [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $insts]
  set stretches {}
  set stretch {}
  foreach inst $sorted {
    set x [lindex [$inst getLocation] 0]
    if {[llength $stretch] && $x - [lindex [[lindex $stretch 0] getLocation] 0] > $run_span} {
      lappend stretches $stretch
      set stretch {}
    }
    lappend stretch $inst
  }
  lappend stretches $stretch
  set result {}
  foreach stretch $stretches {
    set parts [expr {([llength $stretch] + $count - 1) / $count}]
    for {set part 0} {$part < $parts} {incr part} {
      set first [expr {$part * [llength $stretch] / $parts}]
      set last [expr {($part + 1) * [llength $stretch] / $parts - 1}]
      lappend result [lrange $stretch $first $last]
    }
  }
  return $result
}

# Cell for a count of loads, from a list of counts and cells. Gate copies and the buffers of ungated
# registers are sized so that a copy with one register and one with eight clock them within a few
# picoseconds of each other, and leaf drivers by the pins that they drive.
proc size_for {sizes count} {
  foreach {most cell} $sizes {
    if {$count <= $most} {
      if {[set master [[ord::get_db] findMaster $cell]] eq "NULL"} {
        error "no cell $cell"
      }
      return $master
    }
  }
  error "no cell for $count loads in $sizes"
}

# Gate copy for a run of registers, on a leaf net. A gate's first run keeps the gate itself.
proc attach_run {gate run leaf_net} {
  upvar 1 used used copies copies block block
  if {$gate eq ""} {
    # Ungated registers take a buffer in the place of a gate, so that they are clocked with the
    # gated ones beside them.
    incr copies
    set copy [odb::dbInst_create $block [size_for $::env(CLOCK_FREE_SIZES) [llength $run]] clock_free_$copies]
    set gated [odb::dbNet_create $block clock_free_${copies}_net]
    $gated setSigType CLOCK
    [$copy findITerm A] connect $leaf_net
    [$copy findITerm Y] connect $gated
  } elseif {![dict exists $used $gate]} {
    set copy $gate
    $copy swapMaster [size_for $::env(CLOCK_GATE_SIZES) [llength $run]]
    [$copy findITerm CLK] disconnect
    set gated [[$copy findITerm GCLK] getNet]
    dict set used $gate 1
  } else {
    incr copies
    set copy [odb::dbInst_create $block [size_for $::env(CLOCK_GATE_SIZES) [llength $run]] "[$gate getName]_copy$copies"]
    set gated [odb::dbNet_create $block "[[[$gate findITerm GCLK] getNet] getName]_copy$copies"]
    $gated setSigType CLOCK
    foreach pin {ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect $gated
  }
  if {$gate ne ""} {
    [$copy findITerm CLK] connect $leaf_net
  }
  foreach inst $run {
    set pin [$inst findITerm CLK]
    $pin disconnect
    $pin connect $gated
  }
  $copy setLocation {*}[centre $run]
  $copy setPlacementStatus PLACED
}

# Leaf driver at the centre of some registers, on the root net
# Leaf drivers in the middle of their registers would all share the rails of the spine's middle
# rows, which a first run took 3.7% down at sign-off, so they step through four rows apart.
set driver_rows [lmap step {-9 -3 3 9} {expr {round($step * $dbu)}}]
proc new_leaf {insts} {
  upvar 1 drivers drivers block block driver_master driver_master root root driver_rows driver_rows
  set name clock_leaf_[llength $drivers]
  set driver [odb::dbInst_create $block $driver_master $name]
  set leaf_net [odb::dbNet_create $block ${name}_net]
  $leaf_net setSigType CLOCK
  [$driver findITerm A] connect $root
  [$driver findITerm Y] connect $leaf_net
  lassign [centre $insts] x y
  $driver setLocation $x [expr {$y + [lindex $driver_rows [expr {[llength $drivers] % 4}]]}]
  $driver setPlacementStatus PLACED
  lappend drivers $driver
  return $leaf_net
}

# Leaf drivers of the transfer groups, each with one gate copy a gate and run
set used {}
set copies 0
set drivers {}
foreach leaf $leaves {
  set leaf_net [new_leaf $leaf]
  array unset by_gate
  foreach inst $leaf {
    lappend by_gate($gate_of($inst)) $inst
  }
  foreach gate [array names by_gate] {
    foreach run [runs $by_gate($gate) $gate_registers] {
      attach_run $gate $run $leaf_net
    }
  }
}
set transfer_leaves [llength $drivers]

# Lone registers in runs of their gate along x, and the runs in leaves of leaf_pins along x
array unset by_gate
foreach inst $lone {
  lappend by_gate($gate_of($inst)) $inst
}
set keyed {}
foreach gate [array names by_gate] {
  foreach run [runs $by_gate($gate) $lone_registers] {
    lappend keyed [list [lindex [centre $run] 0] $gate $run]
  }
}
set pins {}
foreach entry [lsort -integer -index 0 $keyed] {
  lappend pins [lrange $entry 1 2]
  if {[llength $pins] == $leaf_pins} {
    set leaf_net [new_leaf [concat {*}[lmap pin $pins {lindex $pin 1}]]]
    foreach pin $pins {
      attach_run {*}$pin $leaf_net
    }
    set pins {}
  }
}
if {[llength $pins]} {
  set leaf_net [new_leaf [concat {*}[lmap pin $pins {lindex $pin 1}]]]
  foreach pin $pins {
    attach_run {*}$pin $leaf_net
  }
}

# Leaf drivers sized by the pins that they drive
foreach driver $drivers {
  $driver swapMaster [size_for $::env(CLOCK_LEAF_SIZES) [expr {[[[$driver findITerm Y] getNet] getITermCount] - 1}]]
}

# The tree builder makes the trunk down to the leaf drivers and leaves the nets below them as
# they are.
set below {}
foreach driver $drivers {
  lappend below [[[$driver findITerm Y] getNet] getName]
}
foreach inst [$block getInsts] {
  if {[is_gate $inst]} {
    lappend below [[[$inst findITerm GCLK] getNet] getName]
  }
}
set_cts_config -skip_nets [get_nets $below]
detailed_placement
puts "Clock groups: [array size members] groups, $joined transfers joined, $transfer_leaves transfer leaves and\
  [expr {[llength $drivers] - $transfer_leaves}] others, [dict size $used] gates with $copies copies,\
  [llength $lone] registers in no transfer group"
