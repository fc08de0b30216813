# Hold cells with room to spare

# A hold cell is taken out where the ends behind it keep HOLD_RECOVERY_MARGIN of hold at both
# corners without it, the roomiest first, and timing is brought up to date after each. Its nets
# then have no global route, which reads their data early and so errs on the side of hold.
set recovery_margin $::env(HOLD_RECOVERY_MARGIN)
set block [ord::get_db_block]

# Hold left at the ends behind a cell if it were taken out, the worse of both corners. The worst
# path through its output loses the cell's own delay.
proc hold_room {inst} {
  set name [$inst getName]
  set room ""
  foreach scene {fast slow} {
    with_output_to_variable text {
      report_checks -path_delay min -through [get_pins $name/Y] -scene $scene -fields input_pin
    }
    if {![regexp -line {^\s*([-0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text -> slack]} {
      return ""
    }
    if {![regexp -line "^\\s*(\[-0-9.\]+)\\s+\[-0-9.\]+\\s+\[\\^v\]\\s+$name/Y\\s" $text -> delay]} {
      error "no delay of $name in its own hold path"
    }
    set left [expr {$slack - $delay}]
    if {$room eq "" || $left < $room} {
      set room $left
    }
  }
  return $room
}

# The hold repair names its cells hold<number>.
set candidates {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]] && ![$inst isDoNotTouch]} {
    set room [hold_room $inst]
    if {$room ne "" && $room >= $recovery_margin} {
      lappend candidates [list [$inst getName] $room]
    }
  }
}

set removed 0
foreach candidate [lsort -real -decreasing -index 1 $candidates] {
  set inst [$block findInst [lindex $candidate 0]]
  set room [hold_room $inst]
  if {$room eq "" || $room < $recovery_margin} {
    continue
  }
  # remove_buffers with no instance strips every buffer, so it gets exactly one.
  remove_buffers [list [$inst getName]]
  incr removed
}
puts "Hold recovery: [llength $candidates] hold cells with $recovery_margin ps to spare, $removed taken out"
