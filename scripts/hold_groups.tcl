# Hold cells of a layout database by the kind of path that they pad
source [file join [file dirname [info script]] layout_checks.tcl]

# Hold repair names its buffers and delay cells hold<number>. The hold buffers of the 1.1 ECO carry
# their unit's prefix (u_status.hold018520), so the number is matched after any prefix.
proc hold_cell {inst} {
  regexp {(^|\.)hold[0-9]+$} [$inst getName]
}

# Kind of a timing endpoint: port, macro, gate, scan, enable or data
proc end_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set inst [get_property $pin instance]
  if {[dict exists $::macros [get_full_name $inst]]} {
    return macro
  }
  if {[string match ICG* [get_property $inst ref_name]]} {
    return gate
  }
  if {![dict exists $::registers [get_full_name $inst]]} {
    return ""
  }
  switch -- [get_property [get_property $pin liberty_port] name] {
    CLK {return ""}
    SI {return scan}
    SE {return enable}
    default {return data}
  }
}

# Kind of a timing startpoint: input, clock, macro or register
proc start_kind {pin} {
  if {[get_property $pin is_port]} {
    return [expr {[dict exists $::inputs [get_full_name $pin]] ? "input" : "clock"}]
  }
  set inst [get_property $pin instance]
  if {[dict exists $::macros [get_full_name $inst]]} {
    return macro
  }
  if {[dict exists $::registers [get_full_name $inst]]} {
    return register
  }
  return ""
}

proc pin_label {pin} {
  if {[get_property $pin is_port]} {
    return "port [get_full_name $pin]"
  }
  return "[get_full_name $pin] ([get_property [get_property $pin instance] ref_name])"
}

run_check hold_groups {
  set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]

  # Database or DEF, with the fast corner's Liberty
  if {[info exists ::env(ODB)]} {
    set database $::env(ODB)
    if {![file readable $database]} {
      error "no database at $database"
    }
    suppress_message STA 1212
    foreach lib [dict get [flow_settings FAST_LIB_FILES] FAST_LIB_FILES] {
      read_liberty $lib
    }
    read_db $database
    set block [ord::get_db_block]
  } elseif {[info exists ::env(DEF)]} {
    set database $::env(DEF)
    set block [read_layout $database FF]
  } else {
    error "neither ODB nor DEF is set"
  }
  if {![file readable $sdc]} {
    error "no SDC at $sdc"
  }
  read_sdc $sdc

  set hold_cells {}
  set ::macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set ::macros [string map {\\ ""} [$inst getName]] 1
    }
    if {![hold_cell $inst]} {
      continue
    }
    if {[$inst findITerm A] eq "NULL" || [$inst findITerm Y] eq "NULL"} {
      error "hold cell [$inst getName] ([[$inst getMaster] getName]) has no input A and output Y"
    }
    lappend hold_cells $inst
  }
  if {![llength $hold_cells]} {
    error "no hold cells (instances named hold<number>) in $database"
  }

  set ::inputs {}
  foreach port [all_inputs -no_clocks] {
    dict set ::inputs [get_full_name $port] 1
  }
  set ::registers {}
  foreach inst [all_registers -cells] {
    dict set ::registers [get_full_name $inst] 1
  }

  # Groups of every hold cell
  set groups {inputs transfers capture scan macro outputs chained other}
  set labels {inputs "inputs" transfers "transfers" capture "capture" scan "SI" macro "macro inputs"
              outputs "outputs" chained "chained" other "other"}
  foreach group $groups {
    dict set count $group 0
    dict set masters $group {}
  }
  set ports {}
  set mixed 0
  set others {}
  foreach inst $hold_cells {
    set name [$inst getName]
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      error "hold cell $name drives no net"
    }
    set group ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [hold_cell [$iterm getInst]]} {
        set group chained
      }
    }

    if {$group eq ""} {
      # Chain head and its driver
      set head $inst
      while {[set head_net [[$head findITerm A] getNet]] ne "NULL"} {
        set driver [$head_net getFirstOutput]
        if {$driver eq "NULL" || ![hold_cell [$driver getInst]]} {
          break
        }
        set head [$driver getInst]
      }
      if {$head_net eq "NULL"} {
        error "hold cell [$head getName] has no input net"
      }
      set from_request 0
      foreach bterm [$head_net getBTerms] {
        if {[string match req_* [$bterm getName]]} {
          set from_request 1
        }
      }

      # Ends past the cell and starts before its chain
      set end_pins [get_fanout -from [get_pins $name/Y] -endpoints_only -flat]
      if {![llength $end_pins]} {
        error "hold cell $name reaches no timing endpoint"
      }
      set ends {}
      foreach pin $end_pins {
        set kind [end_kind $pin]
        if {$kind eq ""} {
          error "hold cell $name ends at [pin_label $pin], which is no port, macro, clock gate or register input"
        }
        dict lappend ends $kind $pin
      }
      set starts {}
      foreach pin [get_fanin -to [get_pins [$head getName]/A] -startpoints_only -flat] {
        dict lappend starts [start_kind $pin] $pin
      }
      set register_end [expr {[dict exists $ends data] || [dict exists $ends scan] || [dict exists $ends enable]}]

      # A cell whose ends fit several groups counts in the first of these.
      set fits {}
      if {$from_request || ([dict exists $starts input] && $register_end)} {
        lappend fits inputs
      }
      if {[dict exists $ends data] && [dict exists $starts macro]} {
        lappend fits capture
      }
      if {[dict exists $ends data] && [dict exists $starts register]} {
        lappend fits transfers
      }
      if {[dict exists $ends scan]} {
        lappend fits scan
      }
      if {[dict exists $ends macro]} {
        lappend fits macro
      }
      if {[dict exists $ends port] && [dict exists $starts register]} {
        lappend fits outputs
      }
      if {[llength $fits]} {
        set group [lindex $fits 0]
        if {[llength $fits] > 1 && $group ne "inputs"} {
          incr mixed
        }
      } else {
        set group other
        set end_pins [concat {*}[dict values $ends]]
        set named [join [lmap pin [lrange $end_pins 0 2] {pin_label $pin}] ", "]
        if {[llength $end_pins] > 3} {
          append named " and [expr {[llength $end_pins] - 3}] more"
        }
        lappend others [format "%-12s %-20s %s" $name [[$inst getMaster] getName] $named]
      }
      if {$group eq "inputs"} {
        set sources [lsort -unique [lmap pin [dict get [dict merge {input {}} $starts] input] {
          regsub {\[.*} [get_full_name $pin] ""
        }]]
        if {![llength $sources]} {
          set sources [list [regsub {\[.*} [[lindex [$head_net getBTerms] 0] getName] ""]]
        }
        dict incr ports [join $sources " and "]
      }
    }

    dict incr count $group
    set used [dict get $masters $group]
    dict incr used [[$inst getMaster] getName]
    dict set masters $group $used
  }

  # Report
  set total [tcl::mathop::+ {*}[dict values $count]]
  if {$total != [llength $hold_cells]} {
    error "$total hold cells in the groups against [llength $hold_cells] in the database"
  }
  set lines [list "Hold cells of $database, by the path that each pads" ""]
  lappend lines [format "%-14s %6s %7s  %s" group cells share masters]
  foreach group $groups {
    set used [lsort -stride 2 -index 1 -integer -decreasing [dict get $masters $group]]
    lappend lines [format "%-14s %6d %6.1f%%  %s" [dict get $labels $group] [dict get $count $group] \
                     [expr {100.0 * [dict get $count $group] / $total}] \
                     [join [lmap {master cells} $used {format "%s %d" $master $cells}] ", "]]
  }
  lappend lines [format "%-14s %6d %6.1f%%" total $total 100.0] ""
  lappend lines "Inputs by the ports that reach them:\
    [join [lmap {port cells} [lsort -stride 2 -index 1 -integer -decreasing $ports] {format "%s %d" $port $cells}] ", "]"
  lappend lines "Cells that fit more than one of capture, transfers, SI, macro inputs and outputs, each counted\
    in the first: $mixed"
  if {[llength $others]} {
    lappend lines "" "Other hold cells and their ends:" {*}$others
  }
  write_report [join $lines \n]
}
