# Macro clock leads against their windows, again on the global routes

# The clock-tree hook of 1.2 brings every lead inside its window on placement parasitics, and
# 1.3's routed leads at FF came out 3.5 to 14.4 ps shorter at 14 pairs and 1.7 to 10.2 ps longer at
# four, so that the hold repair padded 591 macro inputs. Here the same pass runs once more on a
# first global route, ahead of the stage's hold repair, with the leaves and mouth registers that
# the tree hook made. Its report is macro_windows_grt.txt, beside the tree hook's
# macro_windows.txt. A lead that stays outside its window here is left to the hold repair, which
# pads the macro inputs of a short lead or the capture registers of a long one: the east pairs,
# furthest from the root, can read short on these wires with their branches already on the clock
# pin's net.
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

# Least distance of the lead inside its window over both corners, negative when outside
proc window_margin {row pair} {
  upvar 1 leaves leaves macros macros
  set margin ""
  foreach scene {slow fast} {
    lassign [pair_window $row $pair $scene] lead lowest highest
    set inside [expr {min($lead - $lowest, $highest - $lead)}]
    if {$margin eq "" || $inside < $margin} {
      set margin $inside
    }
  }
  return $margin
}

# The east macro of a pair gets a leaf buffer of its own, so that each leaf drives one 25 fF clock
# pin where it drove two.
proc split_leaf {name west east} {
  set block [ord::get_db_block]
  set leaf [$block findInst $name]
  set feed [[$leaf findITerm A] getNet]
  set pin [$east findITerm clk]
  set pin_net [$pin getNet]
  set box [$pin getBBox]
  lassign [$leaf getLocation] x y
  set cell [odb::dbInst_create $block [$leaf getMaster] ${name}_east]
  $cell setLocation [expr {([$box xMin] + [$box xMax]) / 2}] $y
  $cell setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_east_net]
  $net setSigType CLOCK
  set kept {}
  foreach object [list $feed $pin_net $east] {
    lappend kept [$object isDoNotTouch]
    $object setDoNotTouch 0
  }
  [$cell findITerm A] connect $feed
  [$cell findITerm Y] connect $net
  $pin disconnect
  $pin connect $net
  foreach object [list $feed $pin_net $east] flag $kept {
    $object setDoNotTouch $flag
  }
  $net setDoNotTouch 1
  set box [[$west findITerm clk] getBBox]
  $leaf setLocation [expr {([$box xMin] + [$box xMax]) / 2}] $y
  return $cell
}

# A pair closer than window_margin to either end of its window tries each size of its branch cells,
# and then each net further up the tree, up to the clock pin's own, and keeps the first that brings
# it that far inside. Before a pair climbs to the clock pin's net, its leaf is split in two and the
# sizes are tried again, because a split costs that net nothing. The margin keeps the macro inputs
# clear of the hold repair's own margin once the tree is routed.
set window_margin $::env(CLOCK_WINDOW_MARGIN)
set block [ord::get_db_block]
set branch_sizes {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set port_net [[$block findBTerm clk] getNet]

# A branch cell on the clock pin's net is a BUFx4, whatever the size of the others, because its
# input loads the net that the top's driver carries to the root (macro_root.tcl). Its 0.6 fF is a
# quarter of a BUFx24's, and with three such cells the registers' clock came 2 ps earlier at SS and
# FF on the global routes of run 14, against BUFx12.
proc size_branch_cells {cells size} {
  upvar 1 port_net port_net
  foreach cell $cells {
    $cell swapMaster [[ord::get_db] findMaster $size]
  }
  set branch [lindex $cells 2]
  if {[[$branch findITerm A] getNet] eq $port_net} {
    $branch swapMaster [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  }
}
# Moving one branch loads the nets that others tap, so the pairs are visited again until none moves.
# A pair that can't be brought that far in stays where it was left.
for {set pass 0} {$pass < 4} {incr pass} {
  set moved 0
  dict for {key leaf} $leaves {
    lassign [split $key ,] row pair
    lassign $leaf name
    if {[window_margin $row $pair] >= $window_margin} {
      continue
    }
    incr moved
    set cells [lmap suffix {"" _repeater _branch} {$block findInst $name$suffix}]
    if {[set east_leaf [$block findInst ${name}_east]] ne "NULL"} {
      lappend cells $east_leaf
    }
    foreach cell $cells {
      $cell setDoNotTouch 0
    }
    set input [[lindex $cells 2] findITerm A]
    set placed 0
    while {!$placed} {
      foreach size $branch_sizes {
        size_branch_cells $cells $size
        estimate_parasitics -global_routing
        if {[window_margin $row $pair] >= $window_margin} {
          set placed 1
          puts "Macro clocks: $row pair $pair brought into its window with $size on [[$input getNet] getName]"
          break
        }
      }
      if {$placed} {
        break
      }
      if {[set tap [[$input getNet] getFirstOutput]] eq "NULL"} {
        break
      }
      set above [[$tap getInst] findITerm A]
      if {$above eq "NULL" || [$above getNet] eq "NULL"} {
        break
      }
      if {[$above getNet] eq $port_net && [llength $cells] == 3} {
        lappend cells [split_leaf $name [dict get $macros $row,$pair,west] [dict get $macros $row,$pair,east]]
        puts "Macro clocks: $row pair $pair split into a leaf buffer for each macro"
        continue
      }
      $input disconnect
      $input connect [$above getNet]
      size_branch_cells $cells BUFx12f_ASAP7_75t_L
    }
    foreach cell $cells {
      $cell setDoNotTouch 1
    }
  }
  if {!$moved} {
    break
  }
}
estimate_parasitics -global_routing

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
  puts "Macro clocks: [llength $outside] leads outside their windows on the global routes, left to the hold repair:\
    [join $outside {; }]"
} else {
  puts "Macro clocks: every lead within its window at SS and FF on the global routes"
}
