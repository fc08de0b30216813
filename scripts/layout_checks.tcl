# Common steps of the layout checks, sourced from the project's root

# Flow settings as the flow's own make resolves them, platform defaults included
proc flow_settings {names} {
  if {![info exists ::env(FLOW_HOME)]} {
    error "FLOW_HOME is not set"
  }
  set command [list make --no-print-directory -f $::env(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=[file normalize flow/config.mk] WORK_HOME=[file normalize build/flow]]
  foreach name $names {
    lappend command print-$name
  }
  if {[catch {exec {*}$command 2>@1} text]} {
    error "the flow's make could not be read: $text"
  }
  set settings {}
  foreach line [split $text \n] {
    if {[regexp {^([A-Z0-9_]+): (.*)$} $line -> name value] && $name in $names} {
      dict set settings $name [string trim $value]
    }
  }
  foreach name $names {
    if {![dict exists $settings $name] || [dict get $settings $name] eq ""} {
      error "the flow sets no $name"
    }
  }
  return $settings
}

# LEFs, optionally one corner's Liberty (1 or SS for the slow one, FF for the fast one), then the DEF
proc read_layout {def {liberty 0}} {
  if {![file readable $def]} {
    error "no DEF at $def"
  }
  switch -- $liberty {
    0 {set libraries {}}
    1 - SS {set libraries SLOW_LIB_FILES}
    FF {set libraries FAST_LIB_FILES}
    default {error "no corner $liberty, only SS and FF"}
  }
  set settings [flow_settings [concat {TECH_LEF SC_LEF ADDITIONAL_LEFS} $libraries]]
  foreach lef [concat [dict get $settings TECH_LEF] [dict get $settings SC_LEF] \
                 [dict get $settings ADDITIONAL_LEFS]] {
    read_lef $lef
  }
  if {[llength $libraries]} {
    # The kit's SIMPLE libraries hold timing groups on output ports, which read_liberty reports
    # at every one.
    suppress_message STA 1212
    foreach lib [dict get $settings $libraries] {
      read_liberty $lib
    }
  }
  read_def $def
  return [ord::get_db_block]
}

# Macros of the two rows, keyed "row,pair,side" from their flattened names
proc macro_rows {block} {
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
      continue
    }
    if {![regexp {^(north|south)\\?\[([0-8])\\?\][./]u_pair[./]u_(west|east)[./]u_macro$} [$inst getName] \
           -> row pair side]} {
      error "macro [$inst getName] has a name outside the row plan"
    }
    dict set macros $row,$pair,$side $inst
  }
  if {[dict size $macros] != 36} {
    error "[dict size $macros] fakeram_256x128 macros found, 36 expected"
  }
  return $macros
}

# Signal wires of a DEF, as a dictionary from net to a list of paths {layer top length}, where
# top is the highest routing level that the path or its vias reach and length is in database
# units. The DEF text is read a net statement at a time, because the database gives Tcl no cheap
# way to the segments of a wire.
proc def_routing {def block} {
  set tech [[ord::get_db] getTech]
  set routing {}
  set in_nets 0
  set statement {}
  set file [open $def]
  while {[gets $file line] >= 0} {
    if {!$in_nets} {
      set in_nets [regexp {^NETS\s} $line]
      continue
    }
    if {[regexp {^END NETS} $line]} {
      break
    }
    lappend statement {*}[regexp -all -inline {\S+} $line]
    if {[lindex $statement end] ne ";"} {
      continue
    }
    set net [lindex $statement 1]
    set words [lrange $statement 2 end]
    set statement {}
    set layer ""
    for {set index 0} {$index < [llength $words]} {incr index} {
      set word [lindex $words $index]
      if {$word in {+ NEW ;}} {
        if {$layer ne ""} {
          dict lappend routing $net [list $layer $top $length]
          set layer ""
        }
        set next [lindex $words $index+1]
        if {$word eq "NEW" || ($word eq "+" && $next in {ROUTED FIXED COVER NOSHIELD})} {
          incr index [expr {$word eq "NEW" ? 1 : 2}]
          set layer [lindex $words $index]
          set layer_object [$tech findLayer $layer]
          if {$layer_object eq "NULL" || [$layer_object getRoutingLevel] == 0} {
            close $file
            error "unparsed wire of $net on layer $layer"
          }
          set top [$layer_object getRoutingLevel]
          set length 0
          set point {}
          set jump 0
        }
        continue
      }
      if {$layer eq ""} {
        continue
      }
      switch -regexp -- $word {
        {^\($} {
          set x [lindex $words $index+1]
          set y [lindex $words $index+2]
          set close [lsearch -start $index $words )]
          set index $close
          if {[llength $point]} {
            if {$x eq "*"} {
              set x [lindex $point 0]
            }
            if {$y eq "*"} {
              set y [lindex $point 1]
            }
            if {!$jump} {
              incr length [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
            }
          }
          set point [list $x $y]
          set jump 0
        }
        {^(RECT|MASK)$} {
          if {$word eq "RECT"} {
            set index [lsearch -start $index $words )]
          } else {
            incr index
          }
        }
        {^VIRTUAL$} {
          set jump 1
        }
        {^[A-Za-z_]} {
          set via [$tech findVia $word]
          if {$via eq "NULL"} {
            set via [$block findVia $word]
          }
          if {$via ne "NULL"} {
            set top [expr {max($top, [[$via getTopLayer] getRoutingLevel])}]
          }
        }
      }
    }
  }
  close $file
  return $routing
}

# Parasitics from $SPEF, or else estimated from placement, with a note of which for the report
proc read_parasitics {} {
  if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
    return "extracted ($::env(SPEF))"
  }
  estimate_parasitics -placement
  return "estimated from placement"
}

# Run a check body, so that a step that cannot run ends the check with exit 2
proc run_check {name body} {
  if {[catch {uplevel 1 $body} message]} {
    puts "ERROR $name: $message"
    exit 2
  }
}

# Print a check's report, and write it to $OUTPUT when that is set
proc write_report {text} {
  puts $text
  if {[info exists ::env(OUTPUT)]} {
    set file [open $::env(OUTPUT) w]
    puts $file $text
    close $file
  }
}

# Print the failures and exit 1 if there are any, or else print the pass line
proc finish_check {failures pass} {
  foreach failure $failures {
    puts "FAIL  $failure"
  }
  if {[llength $failures]} {
    exit 1
  }
  puts "PASS  $pass"
}
