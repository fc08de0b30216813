# Repair of what the splice broke, on the wires that the route step's extraction gives
set results $::env(RESULTS_DIR)
set platform $::env(PLATFORM_DIR)
set stage eco_2_route

source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set new_cells {}
set file [open $results/eco_cells.txt]
foreach name [split [string trim [read $file]] \n] {
  dict set new_cells $name 1
}
close $file

# Both corners read the one extraction that the kit's rules give, as in the final report.
read_spef -corner slow $results/$stage.spef
read_spef -corner fast $results/$stage.spef
set setup [worst_slack -max]

# Repair
# Only what the splice broke is repaired, so a clean splice leaves the block as it is. Start cells
# keep their masters, so setup repair can only size the new cells and buffer their nets. Hold is
# mended where the splice added a register input, which is the new flops and the flops after the
# split hops of the chains, by one buffer before each pin that comes within the margin.
set candidates {}
set file [open $results/eco_nets.txt]
foreach name [split [string trim [read $file]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* [[[$iterm getInst] getMaster] getName]] && $pin in {D SI}} {
      lappend candidates "[[$iterm getInst] getName]/$pin"
    }
  }
}
close $file

proc hold_slack {pin} {
  set path [find_timing_paths -to [sta::find_pin $pin] -path_delay min -corner fast]
  if {![llength $path]} {
    return ""
  }
  get_property [lindex $path 0] slack
}

# The margin is that of the 1.0 flow's routed repair, which sign-off read up to 5 ps worse.
set hold_margin 10.0
set holds {}
foreach pin [lsort -unique $candidates] {
  set slack [hold_slack $pin]
  if {$slack ne "" && $slack < $hold_margin} {
    lappend holds $pin
  }
}

if {$setup < 0 || [llength $holds]} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  set_dont_touch [get_cells *]
  unset_dont_touch [get_cells u_status.*]
  global_route -start_incremental

  if {$setup < 0} {
    repair_timing -setup -setup_margin 0
  }
  set index 0
  foreach pin $holds {
    set inst [$block findInst [file dirname $pin]]
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [sta::find_pin $pin] \
                  -location [lmap value [$inst getLocation] {expr {$value / 1000.0}}] \
                  -buffer_name u_status.hold$index -net_name u_status.hold_net$index]
    puts "Repair: hold buffer before $pin"
    incr index
  }

  set statuses {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && ![dict exists $new_cells [$inst getName]]} {
      dict set statuses [$inst getName] [$inst getPlacementStatus]
      if {[$inst getPlacementStatus] ni {FIRM COVER}} {
        $inst setPlacementStatus LOCKED
      }
    }
  }
  detailed_placement
  dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
  }

  set touched {}
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $results/eco_3_repair_drc.rpt -verbose 1
  puts "Repair: $changed cells added or resized, [dict size $touched] nets routed again"

  set names [open $results/eco_3_repair_nets.txt w]
  foreach name [dict keys $touched] {
    puts $names $name
  }
  close $names
  set names [open $results/eco_3_repair_cells.txt w]
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      puts $names [$inst getName]
    }
  }
  close $names
} else {
  close [open $results/eco_3_repair_nets.txt w]
  close [open $results/eco_3_repair_cells.txt w]
}

write_db $results/eco_3_repair.odb
