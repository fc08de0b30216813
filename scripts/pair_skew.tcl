# Clock skew of the zero-logic transfers at FF, with OCV on the part of the tree they do not share
source [file join [file dirname [info script]] layout_checks.tcl]

proc is_register {inst} {
  string match SDF* [[$inst getMaster] getName]
}

# Register that drives a data input through one buffer or inverter, or ""
proc zero_logic_launch {iterm} {
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  set net [[[$driver getInst] findITerm A] getNet]
  if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL" || ![is_register [$driver getInst]]} {
    return ""
  }
  $driver getInst
}

# Clock drivers above a register, nearest first, through buffers, inverters and gates
proc clock_path {inst} {
  set drivers {}
  set iterm [$inst findITerm CLK]
  while {[set net [$iterm getNet]] ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    lappend drivers $driver
    set cell [$driver getInst]
    set iterm [$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]]
    if {$iterm eq "NULL"} {
      break
    }
  }
  return $drivers
}

proc pin_of {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

run_check pair_skew {
  foreach name {ODB BOUND} {
    if {![info exists ::env($name)]} {
      error "$name is not set"
    }
  }
  set bound $::env(BOUND)
  set settings [flow_settings {FAST_LIB_FILES PLATFORM_DIR}]
  suppress_message STA 1212
  foreach lib [dict get $settings FAST_LIB_FILES] {
    read_liberty $lib
  }
  if {![file readable $::env(ODB)]} {
    error "no database at $::env(ODB)"
  }
  read_db $::env(ODB)
  set block [ord::get_db_block]
  set ::clock_tree_built 1
  read_sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]
  set_propagated_clock [all_clocks]
  set ::env(PLATFORM_DIR) [dict get $settings PLATFORM_DIR]
  source flow/setRC.tcl
  estimate_parasitics -placement

  # Skew of each pair: late capture less early launch, less the pessimism of the shared part
  set skews {}
  set worst {}
  foreach inst [$block getInsts] {
    if {![is_register $inst] || [set launch [zero_logic_launch [$inst findITerm D]]] eq ""} {
      continue
    }
    set launch_path [clock_path $launch]
    set capture_path [clock_path $inst]
    set common ""
    foreach driver $capture_path {
      if {[lsearch -exact $launch_path $driver] >= 0} {
        set common $driver
        break
      }
    }
    if {$common eq ""} {
      error "[$launch getName] and [$inst getName] share no clock driver"
    }
    set early [get_property [get_pins [$launch getName]/CLK] arrival_min_rise]
    set late [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    set split [pin_of $common]
    set pessimism [expr {[get_property $split arrival_max_rise] - [get_property $split arrival_min_rise]}]
    set skew [expr {$late - $early - $pessimism}]
    lappend skews $skew
    if {[info exists ::env(PAIRS_FILE)]} {
      lassign [$launch getLocation] x1 y1
      lassign [$inst getLocation] x2 y2
      lappend dump [format "%.1f %.1f %d %s %s %s %s %s" $skew [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / 1000.0}] \
                      [lsearch -exact $capture_path $common] [[$common getInst] getName] \
                      [[[lindex $launch_path 0] getInst] getName] [[[lindex $capture_path 0] getInst] getName] \
                      [$launch getName] [$inst getName]]
    }
    if {$skew > $bound} {
      lappend worst [list $skew [$launch getName] [$inst getName] [[$common getInst] getName] \
                       [lsearch -exact $capture_path $common]]
    }
  }
  if {[info exists ::env(PAIRS_FILE)]} {
    set file [open $::env(PAIRS_FILE) w]
    puts $file [join $dump \n]
    close $file
  }
  if {![llength $skews]} {
    error "no zero-logic transfer found"
  }

  set lines [list "Zero-logic transfers of $::env(ODB) at FF, placement parasitics, times in ps" \
               "Skew is the late capture clock less the early launch clock, less the pessimism of the" \
               "shared part of the tree, with the 5% OCV of the constraints." ""]
  set sorted [lsort -real $skews]
  set count [llength $sorted]
  lappend lines [format "transfers %d, skew median %.1f, 90th percentile %.1f, worst %.1f, over %.1f: %d" \
                   $count [lindex $sorted [expr {$count / 2}]] [lindex $sorted [expr {$count * 9 / 10}]] \
                   [lindex $sorted end] $bound [llength $worst]]
  lappend lines "" [format "%8s  %-6s" "skew up to" transfers]
  foreach step {4 8 12 16 24 32 48} {
    set below [llength [lsearch -all -inline -real -not -exact [lmap skew $sorted {expr {$skew <= $step ? 1 : 0}}] 0]]
    lappend lines [format "%8d  %6d" $step $below]
  }
  lappend lines "" "Worst transfers (skew, launch, capture, where their clocks part, levels above the capture)"
  foreach entry [lrange [lsort -real -decreasing -index 0 $worst] 0 19] {
    lassign $entry skew launch capture split level
    lappend lines [format "%7.1f  %s -> %s  at %s, %d up" $skew [regsub -all {\\} $launch ""] \
                     [regsub -all {\\} $capture ""] [regsub -all {\\} $split ""] $level]
  }
  write_report [join $lines \n]
  set failures {}
  if {[llength $worst]} {
    lappend failures "[llength $worst] of $count zero-logic transfers have more than $bound ps of skew at FF, the worst [format %.1f [lindex $sorted end]] ps"
  }
}

finish_check $failures "every zero-logic transfer has at most $::env(BOUND) ps of skew at FF"
