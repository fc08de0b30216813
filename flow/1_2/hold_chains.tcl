# Hold chains to single delay cells

# Hold repair often strings two or three delay cells where one larger cell covers the need. Each
# chain whose cells drive only the next one is cut back to its first cell, given the smallest delay
# cell whose delay at the fast corner covers the whole chain's, or left as it is where none does.
set block [ord::get_db_block]
set hold_masters [lmap name $::env(HOLD_CELLS) {[ord::get_db] findMaster $name}]

proc is_hold_cell {inst} {
  regexp {^hold[0-9]+$} [$inst getName]
}

# Early rising and falling arrivals of a pin at the fast corner
proc fast_arrivals {pin} {
  with_output_to_variable text {report_arrival -scene fast [get_pins $pin]}
  if {![regexp {\(clk \^\) r ([-0-9.]+):[-0-9.]+ f ([-0-9.]+):} $text -> rise fall]} {
    error "no arrival at $pin at the fast corner"
  }
  list $rise $fall
}

# Delay at the fast corner from the input of one cell to the output of another, the smaller of the
# rising and the falling one, as hold sees it
proc fast_delay {from to} {
  lassign [fast_arrivals $from/A] input_rise input_fall
  lassign [fast_arrivals $to/Y] output_rise output_fall
  expr {min($output_rise - $input_rise, $output_fall - $input_fall)}
}

proc next_in_chain {inst} {
  set loads {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [is_hold_cell [lindex $loads 0]]} {
    return [lindex $loads 0]
  }
  return ""
}

# Chains from their heads
set chains {}
foreach inst [$block getInsts] {
  if {![is_hold_cell $inst]} {
    continue
  }
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver ne "NULL" && [is_hold_cell [$driver getInst]] && [next_in_chain [$driver getInst]] eq $inst} {
    continue
  }
  set chain [list $inst]
  while {[set next [next_in_chain [lindex $chain end]]] ne ""} {
    lappend chain $next
  }
  if {[llength $chain] > 1} {
    lappend chains $chain
  }
}

proc move_loads {loads net} {
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}

# The tail's loads move to the head, whose size is then tried, with the rest of the chain still
# hanging on the head's output. That costs the head one more input pin, so the cell that it keeps
# comes out a little faster than tried, and its delay must beat the chain's by 1 ps.
set merged 0
set removed 0
set kept 0
foreach chain $chains {
  set head [lindex $chain 0]
  set tail [lindex $chain end]
  set need [expr {[fast_delay [$head getName] [$tail getName]] + 1.0}]
  set old_master [$head getMaster]
  set tail_net [[$tail findITerm Y] getNet]
  set head_net [[$head findITerm Y] getNet]
  set loads [lmap iterm [$tail_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  move_loads $loads $head_net

  set chosen ""
  foreach master $hold_masters {
    $head swapMaster $master
    if {[fast_delay [$head getName] [$head getName]] >= $need} {
      set chosen $master
      break
    }
  }
  if {$chosen eq ""} {
    $head swapMaster $old_master
    move_loads $loads $tail_net
    incr kept
    continue
  }
  foreach inst [lrange $chain 1 end] {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {[$net getITermCount] == 0 && [$net getBTermCount] == 0} {
      odb::dbNet_destroy $net
    }
  }
  incr merged
  incr removed [expr {[llength $chain] - 1}]
}
puts "Hold chains: [llength $chains] found, $merged cut to one delay cell with $removed cells removed, $kept kept"
