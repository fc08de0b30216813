# Power of a routed block by group, at the typical corner on a simulated workload
source [file join [file dirname [info script]] layout_checks.tcl]

# Pin activities of a sign-off run, {name {density duty}} with the density per second. The file
# sets one array entry a line, and the pin names have "." for the hierarchy and Tcl escapes.
proc read_activity {path} {
  if {![file readable $path]} {
    error "no activity file at $path"
  }
  set activity {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
      dict set activity [subst -nocommands -novariables $name] [list $density $duty]
    }
  }
  close $file
  if {![dict size $activity]} {
    error "no pin activity found in $path"
  }
  return $activity
}

# Macro power that the specification adds to each instance, {master mW}, from [power] macro_mw
proc macro_budget {path} {
  if {![file readable $path]} {
    error "no limits file at $path"
  }
  set budget {}
  set file [open $path]
  set section ""
  while {[gets $file line] >= 0} {
    regexp {^\s*\[([^\]]+)\]} $line -> section
    if {$section eq "power" && [regexp {^\s*macro_mw\.(\S+)\s*=\s*([0-9.eE+-]+)} $line -> master power]} {
      dict set budget $master $power
    }
  }
  close $file
  return $budget
}

run_check power_groups {
  foreach name {SPEF ACTIVITY} {
    if {![info exists ::env($name)]} {
      error "$name is not set"
    }
  }
  set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]
  set limits [expr {[info exists ::env(LIMITS)] ? $::env(LIMITS) : "signoff/cedar_emt.limits.toml"}]
  set budget [macro_budget $limits]
  set activity [read_activity $::env(ACTIVITY)]

  # Typical corner, then the database or DEF
  set settings [flow_settings {TC_NLDM_LIB_FILES ADDITIONAL_LIBS}]
  suppress_message STA 1212
  foreach lib [concat [dict get $settings TC_NLDM_LIB_FILES] [dict get $settings ADDITIONAL_LIBS]] {
    read_liberty $lib
  }
  if {[info exists ::env(ODB)]} {
    set database $::env(ODB)
    if {![file readable $database]} {
      error "no database at $database"
    }
    read_db $database
    set block [ord::get_db_block]
  } elseif {[info exists ::env(DEF)]} {
    set database $::env(DEF)
    set block [read_layout $database]
  } else {
    error "neither ODB nor DEF is set"
  }
  if {![file readable $::env(SPEF)]} {
    error "no SPEF at $::env(SPEF)"
  }
  read_spef $::env(SPEF)
  if {![file readable $sdc]} {
    error "no SDC at $sdc"
  }
  read_sdc $sdc

  # Clock tree cells, found before the clock is deleted. Sign-off computes power with no clock
  # defined, and with the clock kept the total came out 0.13 mW lower on the same activity, most
  # of it in the macros.
  set clock_cells {}
  foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    if {[llength [get_property $pin clocks]]} {
      dict set clock_cells [get_full_name [get_property $pin instance]] 1
    }
  }
  if {![dict size $clock_cells]} {
    error "no cell carries a clock of $sdc"
  }
  delete_clock [all_clocks]

  # Activity
  set scale [sta::time_ui_sta 1.0]
  set pins 0
  set annotated 0
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] in {power ground} || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    set name [string map {\\ "" / .} [get_full_name $pin]]
    if {[dict exists $activity $name]} {
      lassign [dict get $activity $name] density duty
      set_power_activity -pins $pin -density [expr {$density * $scale}] -duty $duty
      incr annotated
    }
  }
  foreach port [all_inputs] {
    set name [string map {\\ ""} [get_full_name $port]]
    if {[dict exists $activity $name]} {
      lassign [dict get $activity $name] density duty
      set_power_activity -input_ports $port -density [expr {$density * $scale}] -duty $duty
    }
  }
  if {$annotated < 0.95 * $pins} {
    error "$annotated of $pins pins have an activity in $::env(ACTIVITY), under 95%"
  }

  # Power of each cell by group
  set hold_pattern {(^|\.)hold[0-9]+$}
  set registers {}
  foreach inst [all_registers -cells] {
    dict set registers [get_full_name $inst] 1
  }
  set groups {clock "clock tree" flops "flops" logic "logic" hold "hold cells" macros "macros"}
  foreach group [dict keys $groups] {
    dict set power $group {0 0 0 0}
    dict set cells $group 0
  }
  set physical 0
  set added 0.0
  foreach inst [get_cells -hierarchical *] {
    set name [get_full_name $inst]
    set master [get_property $inst ref_name]
    set odb_inst [$block findInst $name]
    if {$odb_inst eq "NULL"} {
      error "cell $name is not in $database"
    }
    if {[[$odb_inst getMaster] isBlock]} {
      set group macros
      if {[dict exists $budget $master]} {
        set added [expr {$added + [dict get $budget $master]}]
      }
    } elseif {[get_property $inst liberty_cell] eq "NULL"} {
      # Fill and taps have no Liberty view and no signal pin, so they draw nothing here.
      if {[llength [get_pins -quiet -of_objects $inst -filter "direction != power && direction != ground"]]} {
        error "cell $name ($master) has signal pins but no Liberty view"
      }
      incr physical
      continue
    } elseif {[dict exists $clock_cells $name]} {
      set group clock
    } elseif {[regexp $hold_pattern $name]} {
      set group hold
    } elseif {[dict exists $registers $name]} {
      set group flops
    } else {
      set group logic
    }
    dict incr cells $group
    dict set power $group [lmap sum [dict get $power $group] part [sta::instance_power $inst [sta::cmd_scene]] {
      expr {$sum + 1000.0 * $part}
    }]
  }

  # Report
  set total [tcl::mathop::+ {*}[lmap group [dict keys $groups] {lindex [dict get $power $group] 3}]]
  set total [expr {$total + $added}]
  set lines [list "Power of $database at the typical corner, in mW" \
               "Parasitics $::env(SPEF)" \
               "Activity $::env(ACTIVITY), on $annotated of $pins pins" ""]
  lappend lines [format "%-12s %7s %9s %9s %9s %9s %9s %6s" group cells internal switching leakage added \
                   total share]
  dict for {group label} $groups {
    lassign [dict get $power $group] internal switching leakage sum
    set extra [expr {$group eq "macros" ? $added : 0.0}]
    set sum [expr {$sum + $extra}]
    lappend lines [format "%-12s %7d %9.3f %9.3f %9.3f %9.3f %9.3f %5.1f%%" $label [dict get $cells $group] \
                     $internal $switching $leakage $extra $sum [expr {100.0 * $sum / $total}]]
  }
  set columns [lmap index {0 1 2} {
    tcl::mathop::+ {*}[lmap group [dict keys $groups] {lindex [dict get $power $group] $index}]
  }]
  lappend lines [format "%-12s %7d %9.3f %9.3f %9.3f %9.3f %9.3f %5.1f%%" total \
                   [tcl::mathop::+ {*}[dict values $cells]] {*}$columns $added $total 100.0] ""
  lappend lines "Clock tree: clock buffers and gates, with the switching of the nets that they drive" \
    "Added: [join [lmap {master mw} $budget {format "%s mW for each %s" $mw $master}] ", "] by $limits,\
    beyond the Liberty view" \
    "Left out: $physical fill and tap cells, which have no Liberty view"
  write_report [join $lines \n]
}
