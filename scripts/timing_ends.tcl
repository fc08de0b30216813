# Ends of a layout below a setup slack at SS or a hold slack at FF, by unit and register family,
# and its worst paths
source [file join [file dirname [info script]] layout_checks.tcl]

# A register family is the end's name without its bit index and cell suffix, so that
# u_fanout.stage_a[1].word[112]$_DFF_P_/D counts as u_fanout.stage_a[1].word. A macro input counts by
# its macro and pin group.
proc family {pin} {
  if {[get_property $pin is_port]} {
    return "port [regsub {\[[0-9]+\]$} [get_full_name $pin] {}]"
  }
  set inst [get_full_name [get_property $pin instance]]
  set port [get_property [get_property $pin liberty_port] name]
  if {[get_property [get_property $pin instance] ref_name] eq "fakeram_256x128"} {
    return "$inst/[regsub {_in.*$} $port {}]"
  }
  regsub {\$.*$} $inst {} name
  regsub {\\?\[[0-9]+\\?\]$} $name {} name
  return $name
}

proc unit_of {name} {
  regsub {^port } $name {} name
  if {[regexp {^(north|south)\[([0-8])\]} $name -> row pair]} {
    return "$row\[$pair\]"
  }
  lindex [split $name ./] 0
}

run_check timing_ends {
  set check [expr {[info exists ::env(CHECK)] ? $::env(CHECK) : "setup"}]
  if {$check ni {setup hold}} {
    error "CHECK is $check, not setup or hold"
  }
  set corner [dict get {setup SS hold FF} $check]
  set delay [dict get {setup max hold min} $check]
  set libraries [dict get {setup SLOW_LIB_FILES hold FAST_LIB_FILES} $check]
  set limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 0.0}]
  set worst_count [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 5}]
  set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]
  if {![file readable $sdc]} {
    error "no SDC at $sdc"
  }

  # Database or DEF, with the Liberty of the check's corner
  set ::env(PLATFORM_DIR) [dict get [flow_settings PLATFORM_DIR] PLATFORM_DIR]
  if {[info exists ::env(ODB)]} {
    if {![file readable $::env(ODB)]} {
      error "no database at $::env(ODB)"
    }
    suppress_message STA 1212
    foreach lib [dict get [flow_settings $libraries] $libraries] {
      read_liberty $lib
    }
    read_db $::env(ODB)
    set block [ord::get_db_block]
    set source $::env(ODB)
  } elseif {[info exists ::env(DEF)]} {
    set block [read_layout $::env(DEF) $corner]
    set source $::env(DEF)
  } else {
    error "neither ODB nor DEF is set"
  }

  # A clock port that drives only a few pins has a tree behind it, as in bank_groups.tcl
  set tree [expr {[llength [[[$block findBTerm clk] getNet] getITerms]] < 16}]
  if {$tree} {
    set ::clock_tree_built 1
  }
  read_sdc $sdc
  # The flow's estimates take the wire values of $LAYER_PARASITICS_FILE where that is set
  source [expr {[info exists ::env(LAYER_PARASITICS_FILE)] ? $::env(LAYER_PARASITICS_FILE) : "flow/setRC.tcl"}]
  if {$tree} {
    set_propagated_clock [all_clocks]
  }

  # Parasitics from $SPEF, from the global routes that the database keeps, or from placement
  set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}]
  if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
    set parasitics "extracted ($::env(SPEF))"
  } elseif {$parasitics eq "global_routing"} {
    global_route -start_incremental
    global_route -end_incremental
    estimate_parasitics -global_routing
  } elseif {$parasitics eq "placement"} {
    estimate_parasitics -placement
  } else {
    error "PARASITICS is $parasitics, not placement or global_routing"
  }

  # Every end below the limit, one path each
  set paths [find_timing_paths -path_delay $delay -group_path_count 200000 -endpoint_path_count 1 \
               -slack_max $limit -sort_by_slack]
  set families {}
  set units {}
  foreach path $paths {
    set slack [get_property $path slack]
    set end [family [get_property $path endpoint]]
    set start [family [get_property $path startpoint]]
    set key [list [unit_of $end] $end $start]
    if {![dict exists $families $key]} {
      dict set families $key [list 0 $slack]
    }
    lassign [dict get $families $key] count worst
    dict set families $key [list [incr count] [expr {min($worst, $slack)}]]
    set unit [unit_of $end]
    if {![dict exists $units $unit]} {
      dict set units $unit [list 0 $slack]
    }
    lassign [dict get $units $unit] count worst
    dict set units $unit [list [incr count] [expr {min($worst, $slack)}]]
  }

  set lines {}
  lappend lines "[string totitle $check] ends at $corner below [format %.1f $limit] ps: [llength $paths], $source, clocks\
    [expr {$tree ? "propagated" : "ideal"}], parasitics $parasitics, constraints $sdc"
  lappend lines "" [format "%-12s %6s %9s" unit ends worst]
  foreach unit [lsort -command {apply {{a b} {
      upvar 1 units units
      expr {[lindex [dict get $units $a] 1] < [lindex [dict get $units $b] 1] ? -1 : 1}}}} [dict keys $units]] {
    lassign [dict get $units $unit] count worst
    lappend lines [format "%-12s %6d %9.1f" $unit $count $worst]
  }
  lappend lines "" [format "%6s %9s  %-44s %s" ends worst "end family" "start family"]
  set rows {}
  dict for {key value} $families {
    lassign $key unit end start
    lassign $value count worst
    lappend rows [list $worst $count $end $start]
  }
  foreach row [lsort -real -index 0 $rows] {
    lassign $row worst count end start
    lappend lines [format "%6d %9.1f  %-44s %s" $count $worst $end $start]
  }

  # Worst paths, one an end
  lappend lines "" "Worst $worst_count paths (start, end, slack in ps)"
  foreach path [find_timing_paths -path_delay $delay -group_path_count $worst_count -endpoint_path_count 1 \
                  -sort_by_slack] {
    lappend lines [format "%9.1f  %s -> %s" [get_property $path slack] \
                     [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  write_report [join $lines \n]
}
