# Macro clock leads against their windows, read again on the global routes

# The clock-tree hook of 1.2 brings every lead inside its window on placement parasitics, and
# 1.3's routed leads at FF came out 3.5 to 14.4 ps shorter at 14 pairs and 1.7 to 10.2 ps longer at
# four. Here the leads and windows of the leaves and mouth registers that the tree hook made are
# read once more at the end of the global-route stage, on its wires, and written to
# macro_windows_grt.txt beside the tree hook's macro_windows.txt, so that the hook's error can be
# set against the routed leads. Nothing is changed: moving the branches here (runs 3 and 4 of
# 1.4) hung them on the clock pin's and the root's nets and took the registers' clock out of
# 1.1's band, and the hold repair before this pads the short leads.
set block [ord::get_db_block]

# Rising clock arrival at a pin in one scene, midway between early and late
proc clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] in $scene"
  }
  expr {($early + $late) / 2.0}
}

proc mean_clock_arrival_at {pins scene} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin $scene]}]
  }
  expr {$sum / [llength $pins]}
}

# Leaves and the mouth registers that launch into each pair's macro inputs, as the tree hook found
# them (flow/macro_clock.tcl)
source [file join [file dirname [info script]] .. macro_rows.tcl]
set macros [macro_rows $block]
set leaves {}
foreach row {north south} {
  for {set pair 0} {$pair < 9} {incr pair} {
    set name macro_clock_${row}_$pair
    if {[$block findInst $name] eq "NULL"} {
      error "no leaf $name"
    }
    set inputs {}
    foreach side {west east} {
      foreach pattern {addr_in* wd_in* ce_in we_in} {
        lappend inputs {*}[get_pins [[dict get $macros $row,$pair,$side] getName]/$pattern]
      }
    }
    set registers [get_fanin -to $inputs -startpoints_only -only_cells -flat]
    set clock_pins [get_pins -of_objects $registers -filter "is_register_clock == 1"]
    if {![llength $clock_pins]} {
      error "no mouth registers in front of $row pair $pair"
    }
    dict set leaves $row,$pair [list $name $clock_pins]
  }
}
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# A pair's lead, its mouth registers' mean clock arrival less its macros', must cover the macro
# inputs' hold at every corner, and must leave the read data, which the macros launch that much
# earlier, its hold at the capture registers. Both slacks move one for one with the lead, so
# each gives one end of the window.
proc worst_hold {args} {
  with_output_to_variable text {report_checks -path_delay min -format end -group_path_count 1 {*}$args}
  if {![regexp -line {\s([-0-9.]+)\s+\((?:MET|VIOLATED)\)$} $text -> slack]} {
    error "no hold check found in: $text"
  }
  return $slack
}

# Lead and window of a pair in one scene
proc pair_window {row pair scene} {
  upvar 1 leaves leaves macros macros
  lassign [dict get $leaves $row,$pair] name clock_pins
  set west [dict get $macros $row,$pair,west]
  set east [dict get $macros $row,$pair,east]
  set inputs {}
  set outputs {}
  foreach inst [list $west $east] {
    foreach pattern {addr_in* wd_in* ce_in we_in} {
      lappend inputs {*}[get_pins [$inst getName]/$pattern]
    }
    lappend outputs {*}[get_pins [$inst getName]/rd_out*]
  }
  set lead [expr {[mean_clock_arrival_at $clock_pins $scene] - [clock_arrival [get_pins [$west getName]/clk] $scene]}]
  list $lead [expr {$lead - [worst_hold -scene $scene -to $inputs]}] [expr {$lead + [worst_hold -scene $scene -through $outputs]}]
}

set report [open $::env(REPORTS_DIR)/macro_windows_grt.txt w]
puts $report [format "%-6s %4s  %-5s %8s %8s %8s" row pair corner lead lowest highest]
set outside {}
dict for {key leaf} $leaves {
  lassign [split $key ,] row pair
  foreach scene {slow fast} {
    lassign [pair_window $row $pair $scene] lead lowest highest
    set corner [dict get {slow SS fast FF} $scene]
    puts $report [format "%-6s %4d  %-5s %8.1f %8.1f %8.1f" $row $pair $corner $lead $lowest $highest]
    if {$lead < $lowest || $lead > $highest} {
      lappend outside "$row pair $pair at $corner: lead [format %.1f $lead] ps outside [format %.1f $lowest] to [format %.1f $highest] ps"
    }
  }
}
close $report
if {[llength $outside]} {
  puts "Macro clocks: [llength $outside] leads outside their windows on the global routes, where the hold repair pads them:\
    [join $outside {; }]"
} else {
  puts "Macro clocks: every lead within its window at SS and FF on the global routes"
}
