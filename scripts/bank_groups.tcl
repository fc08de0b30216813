# Access slack, wire distance and depth of every bank group of Cedar-EMT
source [file join [file dirname [info script]] layout_checks.tcl]

set bound 10
set compare_pattern [expr {[info exists ::env(COMPARE_REGISTERS)] ? $::env(COMPARE_REGISTERS) : "*compare_word*"}]
set issue_pattern [expr {[info exists ::env(OVERFLOW_ISSUE)] ? $::env(OVERFLOW_ISSUE) : "*overflow_row*"}]

# Bank groups as {table group {row,pair ...}}
proc bank_groups {slots} {
  set groups {}
  foreach way {0 1} row {north south} {
    if {$slots == 4} {
      foreach group {0 1 2 3} pairs {{0 1} {2 3} {5 6} {7 8}} {
        lappend groups [list "way $way" $group [lmap pair $pairs {list $row $pair}]]
      }
    } else {
      for {set group 0} {$group < 8} {incr group} {
        lappend groups [list "way $way" $group [list [list $row [expr {$group < 4 ? $group : $group + 1}]]]]
      }
    }
  }
  if {$slots == 4} {
    lappend groups [list overflow 0 {{north 4} {south 4}}]
  } else {
    lappend groups [list overflow 0 {{north 4}}] [list overflow 1 {{south 4}}]
  }
  return $groups
}

# Register data inputs and macro inputs reached from some nets through logic alone, and the
# nets walked on the way. Clock gates end a walk, and so do the scan and enable pins of the
# flops, because the chains would otherwise join registers that share no data.
proc endpoints {nets} {
  set found {}
  set seen {}
  set frontier $nets
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        switch [kind $inst] {
          register {
            if {[[$iterm getMTerm] getName] eq "D"} {
              lappend found $iterm
            }
          }
          macro {
            lappend found $iterm
          }
          gate {
            lappend next {*}[output_nets $inst]
          }
        }
      }
    }
    set frontier $next
  }
  list $found [dict keys $seen]
}

# Registers that drive some nets through logic alone
proc driving_registers {nets} {
  set found {}
  set seen {}
  set frontier $nets
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        switch [kind $inst] {
          register {
            dict set found [$inst getName] $inst
          }
          gate {
            foreach input [$inst getITerms] {
              if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend next [$input getNet]
              }
            }
          }
        }
      }
    }
    set frontier $next
  }
  return [dict values $found]
}

proc kind {inst} {
  set name [$inst getName]
  if {[dict exists $::registers $name]} {
    return register
  }
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return macro
  }
  if {[string match ICG* [$master getName]] || [$master getType] ne "CORE"} {
    return stop
  }
  return gate
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc manhattan {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc sta_instances {insts} {
  lmap inst $insts {sta::find_instance [$inst getName]}
}

proc sta_pins {iterms} {
  lmap iterm $iterms {sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}
}

# Worst setup slack of the paths between two sets, in ps, or an empty string without paths
proc worst_slack {direction objects} {
  if {![llength $objects]} {
    return ""
  }
  set paths [find_timing_paths $direction $objects -path_delay max -group_path_count 1]
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Routed length of a net in database units, 0 when it has no wire
proc wire_length {net} {
  set length 0
  if {[dict exists $::routing [$net getName]]} {
    foreach wire [dict get $::routing [$net getName]] {
      incr length [lindex $wire 2]
    }
  }
  return $length
}

run_check bank_groups {
  if {![info exists ::env(DEF)]} {
    error "DEF is not set"
  }
  if {[info exists ::env(SLOTS)]} {
    set slots $::env(SLOTS)
  } else {
    set package [open rtl/emt_pkg.sv]
    set text [read $package]
    close $package
    if {![regexp {`define EMT_SLOTS (\d+)} $text -> slots]} {
      error "rtl/emt_pkg.sv defines no EMT_SLOTS"
    }
  }
  if {$slots ni {2 4}} {
    error "SLOTS is $slots, not 2 or 4"
  }
  set block [read_layout $::env(DEF) 1]
  set dbu [$block getDbUnitsPerMicron]
  set macros [macro_rows $block]
  set ::routing [def_routing $::env(DEF) $block]

  # Timing at the slow corner
  set ::env(PLATFORM_DIR) [dict get [flow_settings PLATFORM_DIR] PLATFORM_DIR]
  # A clock port that drives only a few pins has a tree behind it, so its clocks are propagated.
  # The port budgets then count from the tree's mean arrival, as in sign-off, which the SDC's
  # helper does only when clock_tree_built is set before the SDC is read.
  set clock_net [[$block findBTerm clk] getNet]
  set tree [expr {[llength [$clock_net getITerms]] < 16}]
  if {$tree} {
    set ::clock_tree_built 1
  }
  read_sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]
  source flow/setRC.tcl
  if {$tree} {
    set_propagated_clock [all_clocks]
  }
  set parasitics [read_parasitics]
  puts "Layout $::env(DEF), SLOTS = $slots, clocks [expr {$tree ? "propagated" : "ideal"}], parasitics $parasitics"

  set ::registers {}
  foreach cell [all_registers -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![[$inst getMaster] isBlock]} {
      dict set ::registers [$inst getName] $inst
    }
  }
  set compares [dict filter $::registers key $compare_pattern]
  if {[dict size $compares] != 3 * 128 * $slots} {
    error "[dict size $compares] registers match $compare_pattern, the compare inputs, and SLOTS = $slots needs [expr {3 * 128 * $slots}]"
  }

  # Register depth from the input registers
  # Each register gets the fewest register stages by which request data can reach it, edge 0
  # being the input registers. A macro input pin gets the edge of the registers that drive it.
  set request_nets {}
  foreach bterm [$block getBTerms] {
    if {[string match req_* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      lappend request_nets [$bterm getNet]
    }
  }
  set depth {}
  set pin_depth {}
  set layer {}
  foreach iterm [lindex [endpoints $request_nets] 0] {
    set inst [$iterm getInst]
    if {[kind $inst] eq "register"} {
      dict set depth [$inst getName] 0
      dict set layer [$inst getName] $inst
    }
  }
  if {![dict size $layer]} {
    error "no input register is loaded from the req_* ports"
  }
  for {set edge 0} {[dict size $layer] && $edge < 40} {incr edge} {
    set nets {}
    foreach inst [dict values $layer] {
      lappend nets {*}[output_nets $inst]
    }
    set layer {}
    foreach iterm [lindex [endpoints $nets] 0] {
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[kind $inst] eq "macro"} {
        set pin $name/[[$iterm getMTerm] getName]
        if {![dict exists $pin_depth $pin]} {
          dict set pin_depth $pin $edge
        }
      } elseif {![dict exists $depth $name]} {
        dict set depth $name [expr {$edge + 1}]
        dict set layer $name $inst
      }
    }
  }
  set issue_edges [dict values [dict filter $depth key $issue_pattern]]
  set issue_edge [expr {[llength $issue_edges] ? [tcl::mathfunc::min {*}$issue_edges] : ""}]

  # Groups
  set rows {}
  set failures {}
  foreach entry [bank_groups $slots] {
    lassign $entry table group pairs
    set label "$table group $group"
    set members {}
    foreach pair $pairs {
      lassign $pair row index
      lappend members [dict get $macros $row,$index,west] [dict get $macros $row,$index,east]
    }
    set problems {}

    # Address side
    set address_edge 0
    set inputs {}
    foreach macro $members {
      foreach iterm [$macro getITerms] {
        set port [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || $port eq "clk" || [$iterm getNet] eq "NULL"} {
          continue
        }
        lappend inputs $iterm
        if {![string match addr_in* $port]} {
          continue
        }
        set pin [$macro getName]/$port
        if {![dict exists $pin_depth $pin]} {
          lappend problems "$pin is not reached from the input registers"
          continue
        }
        set address_edge [expr {max($address_edge, [dict get $pin_depth $pin])}]
      }
    }
    set mouths [driving_registers [lmap iterm $inputs {$iterm getNet}]]

    # Read side, bit by bit
    set return_stages 0
    set distance 0
    set routed 0
    set stage_registers {}
    foreach macro $members {
      foreach iterm [$macro getITerms] {
        if {![string match rd_out* [[$iterm getMTerm] getName]]} {
          continue
        }
        set bit [$macro getName]/[[$iterm getMTerm] getName]
        if {[$iterm getNet] eq "NULL"} {
          lappend problems "$bit is open"
          continue
        }
        set pin [centre [$iterm getBBox]]
        set nets [list [$iterm getNet]]
        set length 0
        set reached {}
        set seen {}
        for {set stage 1} {$stage <= 2 * $bound} {incr stage} {
          set layer {}
          lassign [endpoints $nets] ends walked
          foreach net $walked {
            incr length [wire_length $net]
          }
          foreach end $ends {
            set inst [$end getInst]
            if {[kind $inst] eq "register" && ![dict exists $seen [$inst getName]]} {
              dict set seen [$inst getName] 1
              dict set layer [$inst getName] $inst
            }
          }
          set reached [dict filter $layer key $compare_pattern]
          if {[dict size $reached] || ![dict size $layer]} {
            break
          }
          dict for {name inst} $layer {
            dict set stage_registers $name $inst
          }
          set nets {}
          foreach inst [dict values $layer] {
            lappend nets {*}[output_nets $inst]
          }
        }
        if {![dict size $reached]} {
          lappend problems "$bit reaches no compare input register"
          continue
        }
        set return_stages [expr {max($return_stages, $stage)}]
        foreach inst [dict values $reached] {
          set distance [expr {max($distance, [manhattan $pin [centre [$inst getBBox]]])}]
        }
        set routed [expr {max($routed, $length)}]
      }
    }

    # Slack of each part of the access path
    set parts [list \
      "into mouth" [worst_slack -to [sta_instances $mouths]] \
      "macro pins" [worst_slack -to [sta_pins $inputs]] \
      "read data" [worst_slack -from [sta_instances $members]] \
      return [worst_slack -from [sta_instances [dict values $stage_registers]]]]
    set slack ""
    set worst_part ""
    foreach {part value} $parts {
      if {$value ne "" && ($slack eq "" || $value < $slack)} {
        set slack $value
        set worst_part $part
      }
    }

    # Cycles from the capture of the pass
    # The overflow pass starts at its issue registers, where the first pass hands a missed
    # lookup on, so its cycles count from there and not from the request's capture.
    set compare_edge [expr {$address_edge + 1 + $return_stages}]
    if {$table eq "overflow"} {
      if {$issue_edge eq ""} {
        lappend problems "no register matches $issue_pattern, the overflow issue"
        set start_edge 0
      } else {
        set start_edge $issue_edge
      }
    } else {
      set start_edge 0
    }
    set cycles [expr {$compare_edge - $start_edge}]
    if {[llength $problems]} {
      lappend failures "$label cannot be traced: [lindex $problems 0] ([llength $problems] faults)"
      set cycles "-"
    } elseif {$cycles > $bound} {
      lappend failures "$label takes $cycles cycles from capture to the compare, more than $bound"
    }

    lappend rows [list $table $group [join [lmap pair $pairs {join $pair " "}] ", "] \
      [expr {$slack eq "" ? "-" : [format %.0f $slack]}] [expr {$worst_part eq "" ? "-" : $worst_part}] \
      [format %.0f [expr {$distance / double($dbu)}]] \
      [expr {$routed ? [format %.0f [expr {$routed / double($dbu)}]] : "-"}] \
      "$start_edge / [expr {$address_edge + 1}] / $compare_edge" $cycles]
  }

  # Table
  set header {Table Group Pairs "Slack (ps)" "Worst part" "Distance (um)" "Routed (um)" \
                "Edges: start / macro / compare" Cycles}
  set widths [lmap title $header {string length $title}]
  foreach row $rows {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set titles [string trimright [join [lmap width $widths title $header {format %-*s $width $title}] "  "]]
  set lines [list $rule $titles $rule]
  foreach row $rows {
    lappend lines [string trimright [join [lmap width $widths cell $row {format %-*s $width $cell}] "  "]]
  }
  lappend lines $rule
  puts ""
  write_report [join $lines \n]
  puts ""
}

finish_check $failures "every bank group reaches the compare within $bound cycles of capture"
