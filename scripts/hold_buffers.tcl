# Hold buffers of a layout database by kind, and the clock gates whose registers take most of them
source [file join [file dirname [info script]] layout_checks.tcl]

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Rising clock arrival at a pin, midway between early and late
proc clock_arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

# Hold repair names its buffers and delay cells hold<number>
proc hold_buffer {inst} {
  expr {[regexp {^hold[0-9]+$} [$inst getName]] && [$inst findITerm A] ne "NULL" && [$inst findITerm Y] ne "NULL"}
}

# Clock gate above a clock net, or "" where the net hangs on the free tree. Buffers and inverters
# of the tree are climbed through their input A.
proc gate_above {net} {
  global gate_of
  set name [$net getName]
  if {[info exists gate_of($name)]} {
    return $gate_of($name)
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set gate ""
  } else {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gate [$inst getName]
    } elseif {[set input [$inst findITerm A]] ne "NULL" && [$input getNet] ne "NULL"} {
      set gate [gate_above [$input getNet]]
    } else {
      error "clock net $name is driven by [$inst getName] ($master), which is no buffer, inverter or gate"
    }
  }
  set gate_of($name) $gate
}

# Register clock pins in the fan-out of a clock net, through the tree's buffers and inverters
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "A" && $output ne "NULL"
        && [$output getNet] ne "NULL"} {
      lappend sinks {*}[clock_sinks [$output getNet]]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![[$inst getMaster] isBlock]
              && ![string match ICG* [[$inst getMaster] getName]]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Loads at the far end of a hold buffer's chain
proc chain_ends {inst} {
  set ends {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[hold_buffer [$iterm getInst]]} {
      lappend ends {*}[chain_ends [$iterm getInst]]
    } else {
      lappend ends $iterm
    }
  }
  return $ends
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

run_check hold_buffers {
  if {![info exists ::env(ODB)]} {
    error "ODB is not set"
  }
  set database $::env(ODB)
  if {![file readable $database]} {
    error "no database at $database"
  }
  set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]
  set rows [expr {[info exists ::env(GATES)] ? $::env(GATES) : 10}]

  # Fast corner alone
  set settings [flow_settings {FAST_LIB_FILES PLATFORM_DIR}]
  suppress_message STA 1212
  foreach lib [dict get $settings FAST_LIB_FILES] {
    read_liberty $lib
  }
  read_db $database
  set block [ord::get_db_block]
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set ::env(PLATFORM_DIR) [dict get $settings PLATFORM_DIR]
  if {[info exists ::env(LAYER_PARASITICS_FILE)]} {
    source $::env(LAYER_PARASITICS_FILE)
  } else {
    source flow/setRC.tcl
  }
  set parasitics [read_parasitics]

  # Hold buffers by kind
  set kinds {scan "scan input (SI)" data "data input (D or other)" macro "macro input" chained "chained"}
  set count {}
  foreach kind [dict keys $kinds] {
    dict set count $kind 0
  }
  set buffers {}
  foreach inst [$block getInsts] {
    if {![hold_buffer $inst]} {
      continue
    }
    lappend buffers $inst
    set net [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {![llength $loads]} {
      if {![llength [$net getBTerms]]} {
        error "hold buffer [$inst getName] drives nothing"
      }
      dict incr count data
      continue
    }
    set pins [lmap iterm $loads {[$iterm getMTerm] getName}]
    if {[lsearch -exact [lmap iterm $loads {hold_buffer [$iterm getInst]}] 1] >= 0} {
      dict incr count chained
    } elseif {[lsearch -exact [lmap iterm $loads {[[$iterm getInst] getMaster] isBlock}] 1] >= 0} {
      dict incr count macro
    } elseif {"SI" in $pins} {
      dict incr count scan
    } else {
      dict incr count data
    }
  }
  if {![llength $buffers]} {
    error "no hold buffers (instances hold<number>) in $database"
  }
  set lines [list "Hold buffers of $database at the fast corner, parasitics $parasitics, times in ps" ""]
  lappend lines [format "%-28s %7s %7s" "kind, by the buffer's loads" buffers share]
  dict for {kind label} $kinds {
    lappend lines [format "%-28s %7d %6.1f%%" $label [dict get $count $kind] \
                     [expr {100.0 * [dict get $count $kind] / [llength $buffers]}]]
  }
  lappend lines [format "%-28s %7d" total [llength $buffers]]

  # Hold buffers on the data inputs of each gate's registers, chains counted whole
  set taken {}
  set ends {}
  foreach inst $buffers {
    set gates {}
    foreach iterm [chain_ends $inst] {
      set load [$iterm getInst]
      set clock [$load findITerm CLK]
      if {[[$load getMaster] isBlock] || $clock eq "NULL" || [[$iterm getMTerm] getName] in {SI SE}
          || [$clock getNet] eq "NULL"} {
        continue
      }
      set gate [gate_above [$clock getNet]]
      if {$gate ne ""} {
        dict set gates $gate 1
        dict set ends $gate [pin_name $iterm] 1
      }
    }
    foreach gate [dict keys $gates] {
      dict incr taken $gate
    }
  }
  if {![dict size $taken]} {
    error "no hold buffer ends on a data input behind a clock gate"
  }

  # Arrivals over the whole tree
  set free {}
  set gated {}
  foreach pin [get_pins -of_objects [all_registers -cells] -filter "is_register_clock == 1"] {
    set inst [$block findInst [get_property [get_property $pin instance] full_name]]
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    if {[gate_above [[$inst findITerm CLK] getNet]] eq ""} {
      lappend free [clock_arrival $pin]
    } else {
      lappend gated [clock_arrival $pin]
    }
  }
  if {![llength $free] || ![llength $gated]} {
    error "the tree has [llength $free] free and [llength $gated] gated register clock pins, both are needed"
  }
  set gates {}
  foreach {name gate} [array get ::gate_of] {
    if {$gate ne ""} {
      dict set gates $gate 1
    }
  }
  lappend lines "" [format "%-28s %7s %9s %9s %9s" "register clock pins" pins earliest mean latest]
  foreach {label values} [list "free tree" $free "behind [dict size $gates] gates" $gated] {
    lappend lines [format "%-28s %7d %9.1f %9.1f %9.1f" $label [llength $values] \
                     [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
  }

  # Worst gated branches against the branches that launch into them
  set tree_mean [mean [concat $free $gated]]
  lappend lines "" "Clock gates whose registers take most hold buffers on their data inputs, with up to three" \
    "branches that launch into the buffered inputs. Arrivals are means of early and late; a port" \
    "launches at the mean of all registers, which its input delay counts from. Lag is the capturing" \
    "register's arrival less the launching one's, averaged over the paths." ""
  lappend lines [format "%-40s %7s %5s %8s %8s  %-40s %6s %8s %6s" gate buffers regs "gate CLK" "regs" \
                   "launched from" inputs launch lag]
  set worst [lrange [lsort -stride 2 -index 1 -integer -decreasing $taken] 0 [expr {2 * $rows - 1}]]
  foreach {gate buffer_count} $worst {
    set inst [$block findInst $gate]
    set sinks [clock_sinks [[$inst findITerm GCLK] getNet]]
    if {![llength $sinks]} {
      error "clock gate $gate clocks no register"
    }
    set arrivals [lmap iterm $sinks {clock_arrival [get_pins [pin_name $iterm]]}]

    # Launching branches of each buffered input
    set sources {}
    foreach input [dict keys [dict get $ends $gate]] {
      set capture [clock_arrival [get_pins [file dirname $input]/CLK]]
      foreach start [get_fanin -to [get_pins $input] -startpoints_only -flat] {
        if {[get_property $start is_port]} {
          set source ports
          set launch $tree_mean
        } else {
          set start_inst [$block findInst [get_full_name [get_property $start instance]]]
          set clock [$start_inst findITerm CLK]
          if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
            set source [gate_above [$clock getNet]]
            if {$source eq ""} {
              set source "free tree"
            }
          } elseif {[[$start_inst getMaster] isBlock]} {
            set source "macros"
          } else {
            continue
          }
          set launch [clock_arrival $start]
        }
        dict set sources $source inputs $input 1
        dict lappend sources $source launches $launch
        dict lappend sources $source lags [expr {$capture - $launch}]
      }
    }
    if {![dict size $sources]} {
      error "no launching register or port found for the buffered inputs behind $gate"
    }
    set ranked [lsort -integer -decreasing -index 1 [lmap source [dict keys $sources] {
      list $source [dict size [dict get $sources $source inputs]]
    }]]
    set head [format "%-40s %7d %5d %8.1f %8.1f" [regsub -all {\\} $gate ""] $buffer_count [llength $sinks] \
                [clock_arrival [get_pins $gate/CLK]] [mean $arrivals]]
    foreach entry [lrange $ranked 0 2] {
      lassign $entry source inputs
      lappend lines [format "%-72s  %-40s %6d %8.1f %6.1f" $head [regsub -all {\\} $source ""] $inputs \
                       [mean [dict get $sources $source launches]] [mean [dict get $sources $source lags]]]
      set head ""
    }
  }
  write_report [join $lines \n]
}
