# Clock tree of Cedar-EMT at one corner: insertion delay, port-register skew and macro clock pins
source [file join [file dirname [info script]] layout_checks.tcl]

# The macro view's default_max_transition
set macro_slew_limit 227.0

proc late {pin} {
  get_property $pin arrival_max_rise
}

proc early {pin} {
  get_property $pin arrival_min_rise
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc spread {values} {
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

# Clock pins of the flops among some cells
proc flop_clock_pins {cells} {
  set pins {}
  foreach cell $cells {
    if {[get_property $cell ref_name] eq "fakeram_256x128"} {
      continue
    }
    lappend pins {*}[get_pins -of_objects $cell -filter "is_register_clock == 1"]
  }
  return $pins
}

run_check clock_report {
  foreach name {DEF CORNER} {
    if {![info exists ::env($name)]} {
      error "$name is not set"
    }
  }
  set corner $::env(CORNER)
  set block [read_layout $::env(DEF) $corner]
  set macros [macro_rows $block]

  set ::clock_tree_built 1
  read_sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]
  set_propagated_clock [all_clocks]
  set ::env(PLATFORM_DIR) [dict get [flow_settings PLATFORM_DIR] PLATFORM_DIR]
  source flow/setRC.tcl
  set parasitics [read_parasitics]
  set lines [list "Clocks of $::env(DEF) at $corner, parasitics $parasitics, times in ps" ""]
  set failures {}

  # Insertion delay
  set clock_net [[$block findBTerm clk] getNet]
  if {[llength [$clock_net getITerms]] > 16} {
    lappend failures "clk drives [llength [$clock_net getITerms]] pins directly, so there is no clock tree"
  }
  set flops [flop_clock_pins [all_registers -cells]]
  if {![llength $flops]} {
    error "no flop clock pin found"
  }
  set arrivals [lmap pin $flops {late $pin}]
  set middles [lmap pin $flops {expr {([early $pin] + [late $pin]) / 2.0}}]
  lappend lines [format "%-28s %6d pins  late arrival %6.1f to %6.1f, mean of early and late %6.1f" \
                   "insertion delay, flops" [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] \
                   [tcl::mathfunc::max {*}$arrivals] [mean $middles]]

  # Registers on the port paths
  set inputs [flop_clock_pins [get_fanout -from [get_ports {req_valid req_data[*]}] -endpoints_only -only_cells -flat]]
  set outputs [flop_clock_pins [get_fanin -to [get_ports {res_valid res_data[*]}] -startpoints_only -only_cells -flat]]
  foreach {label pins} [list "request registers" $inputs "result registers" $outputs] {
    if {![llength $pins]} {
      error "no $label found"
    }
    set values [lmap pin $pins {late $pin}]
    lappend lines [format "%-28s %6d pins  late arrival %6.1f to %6.1f, skew %5.1f" $label [llength $values] \
                     [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [spread $values]]
  }

  # Macro clock pins and their lead over the mouth registers
  # The lead is the mouth registers' mean clock arrival less the macro's, each the mean of its
  # early and late arrival, so that OCV counts on neither side.
  lappend lines "" [format "%-6s %4s %-5s %9s %9s %7s %9s %9s" row pair side early late slew lead "hold in"]
  set leads {}
  set slews {}
  set holds {}
  dict for {key inst} $macros {
    lassign [split $key ,] row pair side
    set clock_pin [get_pins [$inst getName]/clk]
    set macro_arrival [expr {([early $clock_pin] + [late $clock_pin]) / 2.0}]
    set mouths [flop_clock_pins [get_fanin -to [get_pins [$inst getName]/ce_in] -startpoints_only -only_cells -flat]]
    if {![llength $mouths]} {
      error "no register drives [$inst getName]/ce_in"
    }
    set mouth_arrival [mean [lmap pin $mouths {expr {([early $pin] + [late $pin]) / 2.0}}]]
    set lead [expr {$mouth_arrival - $macro_arrival}]
    set slew [get_property $clock_pin slew_max_rise]
    # Worst hold slack over the macro's inputs
    set hold ""
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {[get_full_name $pin] eq [get_full_name $clock_pin]} {
        continue
      }
      set slack [get_property $pin slack_min]
      if {[string is double -strict $slack] && ($hold eq "" || $slack < $hold)} {
        set hold $slack
      }
    }
    if {$hold eq ""} {
      error "no input of [$inst getName] has a hold slack"
    }
    lappend leads $lead
    lappend slews $slew
    lappend holds $hold
    lappend lines [format "%-6s %4d %-5s %9.1f %9.1f %7.1f %9.1f %9.1f" $row $pair $side [early $clock_pin] \
                     [late $clock_pin] $slew $lead $hold]
    if {$lead <= 0} {
      lappend failures "[$inst getName] is clocked [format %.1f [expr {-$lead}]] ps after its mouth registers"
    }
    if {$slew > $macro_slew_limit} {
      lappend failures "[$inst getName]/clk has a slew of [format %.1f $slew] ps, over $macro_slew_limit"
    }
  }
  lappend lines "" [format "macro clock lead %.1f to %.1f ps, slew at most %.1f ps, input hold slack at least %.1f ps" \
                      [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] [tcl::mathfunc::max {*}$slews] \
                      [tcl::mathfunc::min {*}$holds]]

  write_report [join $lines \n]
}

finish_check $failures "every macro is clocked ahead of its mouth registers, within its clock slew limit"
