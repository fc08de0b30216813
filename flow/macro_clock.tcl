# Macro clock leaves

# Each macro pair gets a leaf buffer at its mouth that drives both clock pins, fed from a net up
# the tree through a branch buffer and a repeater. The net is the lowest one, above the pair's own
# mouth registers, that clocks the macros at least lead ps ahead of those registers at the fast
# corner, where the macro inputs need it for hold. The branch buffer sits near the net's driver, so
# that the tree takes only a short stub, and the repeater halves the way to the mouth, which can
# be 200 um from a net near the root.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lead 40.0

# Most pairs tap the root net, so their branch buffers stand 10 um from its driver towards their
# mouths. Piled on the driver, 14 of them took the rail 3.1% down at sign-off.
set offset [expr {10.0 * $dbu}]
set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

source [file join [file dirname [info script]] macro_rows.tcl]
set macros [macro_rows $block]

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

set_propagated_clock [all_clocks]
estimate_parasitics -placement

set leaves {}
foreach row {north south} {
  for {set pair 0} {$pair < 9} {incr pair} {
    set west [dict get $macros $row,$pair,west]
    set east [dict get $macros $row,$pair,east]

    # Mouth registers that launch into the pair's macro inputs
    set inputs {}
    foreach inst [list $west $east] {
      foreach pattern {addr_in* wd_in* ce_in we_in} {
        lappend inputs {*}[get_pins [$inst getName]/$pattern]
      }
    }
    set registers [get_fanin -to $inputs -startpoints_only -only_cells -flat]
    set clock_pins [get_pins -of_objects $registers -filter "is_register_clock == 1"]
    if {![llength $clock_pins]} {
      error "no mouth registers in front of $row pair $pair"
    }
    set target [expr {[mean_clock_arrival_at $clock_pins fast] - $lead}]

    # The tree's buffers above an ungated mouth register, nearest first
    set ancestors {}
    foreach register $registers {
      set ancestors {}
      set iterm [[$block findInst [get_full_name $register]] findITerm CLK]
      while {[set driver [[$iterm getNet] getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
          set ancestors {}
          break
        }
        set iterm [$inst findITerm A]
        if {[[$iterm getNet] getFirstOutput] ne "NULL"} {
          lappend ancestors [$iterm getNet]
        }
      }
      if {[llength $ancestors]} {
        break
      }
    }
    if {![llength $ancestors]} {
      error "every mouth register of $row pair $pair is behind a clock gate"
    }

    # Buffer at the mouth, just inside the spine
    set pins [list [$west findITerm clk] [$east findITerm clk]]
    set x 0
    foreach pin $pins {
      set box [$pin getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 4}]
    }
    set inside [expr {round(1.5 * $dbu)}]
    if {$row eq "south"} {
      set y [expr {[[$west getBBox] yMax] + $inside}]
    } else {
      set y [expr {[[$west getBBox] yMin] - $inside - [$master getHeight]}]
    }
    # Nets are named apart from the cells, because a SPEF node such as NET:12 reads as a pin
    # where an instance has the net's name.
    set name macro_clock_${row}_$pair
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set leaf [odb::dbNet_create $block ${name}_net]
    $leaf setSigType CLOCK
    [$buffer findITerm Y] connect $leaf
    foreach pin $pins {
      $pin connect $leaf
    }

    set sink [$buffer findITerm A]
    foreach stage {repeater branch} {
      set cell [odb::dbInst_create $block $master ${name}_$stage]
      $cell setPlacementStatus PLACED
      set wire [odb::dbNet_create $block ${name}_${stage}_net]
      $wire setSigType CLOCK
      [$cell findITerm Y] connect $wire
      $sink connect $wire
      set sink [$cell findITerm A]
      set $stage $cell
    }

    # Climb until the macros are early enough, or the tree ends
    set input [$branch findITerm A]
    set macro_pin [get_pins [$west getName]/clk]
    foreach net $ancestors {
      lassign [[[$net getFirstOutput] getInst] getLocation] tap_x tap_y
      set distance [expr {hypot($x - $tap_x, $y - $tap_y)}]
      set share [expr {$distance > 4 * $offset ? $offset / $distance : 0.0}]
      $branch setLocation [expr {round($tap_x + $share * ($x - $tap_x))}] \
        [expr {round($tap_y + $share * ($y - $tap_y))}]
      $repeater setLocation [expr {($tap_x + $x) / 2}] [expr {($tap_y + $y) / 2}]
      $input disconnect
      $input connect $net
      estimate_parasitics -placement
      if {[clock_arrival $macro_pin fast] <= $target} {
        break
      }
    }
    foreach object [list $name ${name}_repeater ${name}_branch] {
      set_dont_touch [get_cells $object]
      set_dont_touch [get_nets ${object}_net]
    }

    dict set leaves $row,$pair [list $name $clock_pins]
  }
}

# Leads with every leaf in place
estimate_parasitics -placement
set report [open $::env(REPORTS_DIR)/macro_clock.txt w]
puts $report [format "%-6s %4s  %-16s %-24s %9s %9s" row pair buffer "tree net" "slow ps" "fast ps"]
dict for {key leaf} $leaves {
  lassign [split $key ,] row pair
  lassign $leaf name clock_pins
  set macro_pin [get_pins [[dict get $macros $row,$pair,west] getName]/clk]
  set tap [[[[$block findInst ${name}_branch] findITerm A] getNet] getName]
  set leads {}
  foreach scene {slow fast} {
    lappend leads [expr {[mean_clock_arrival_at $clock_pins $scene] - [clock_arrival $macro_pin $scene]}]
  }
  puts $report [format "%-6s %4d  %-16s %-24s %9.1f %9.1f" $row $pair $name $tap {*}$leads]
}
close $report
