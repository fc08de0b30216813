# Floorplan and scan rules of a placed or routed Cedar-EMT layout
source [file join [file dirname [info script]] layout_checks.tcl]

set failures 0
proc rule {ok name detail {examples {}}} {
  puts [format "%-4s  %-36s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  foreach example [lrange $examples 0 4] {
    puts "        $example"
  }
  if {!$ok} {
    incr ::failures
  }
}

proc um {value} {
  format %.3f [expr {$value / double($::dbu)}]
}

# Placement status and halo of each macro, read from the DEF text. The database gives every
# macro the same halo after read_def, so it cannot be asked.
proc def_macros {def} {
  set file [open $def]
  set macros {}
  set statement ""
  set in_components 0
  while {[gets $file line] >= 0} {
    if {[regexp {^COMPONENTS\s} $line]} {
      set in_components 1
      continue
    }
    if {[regexp {^END COMPONENTS} $line]} {
      break
    }
    if {!$in_components} {
      continue
    }
    append statement " " $line
    if {![string match "*;" [string trimright $line]]} {
      continue
    }
    if {[regexp {^\s*-\s+(\S+)\s+fakeram_256x128\s} $statement -> name]} {
      if {![regexp {\+\s+(FIXED|FIRM|PLACED|COVER|UNPLACED)} $statement -> status]} {
        close $file
        error "unparsed component: $statement"
      }
      set halo {}
      if {[regexp {\+\s+HALO\s+(?:SOFT\s+)?(\d+)\s+(\d+)\s+(\d+)\s+(\d+)} $statement -> left bottom right top]} {
        set halo [list $left $bottom $right $top]
      }
      dict set macros $name [dict create status $status halo $halo]
    }
    set statement ""
  }
  close $file
  return $macros
}

# Area of the standard cells and taps of a DEF, from its component list, in database units
# squared. Fill and decap cells are left out, so that a filled layout gives the same figure.
proc cell_area {def} {
  set file [open $def]
  set area 0
  set in_components 0
  while {[gets $file line] >= 0} {
    if {!$in_components} {
      set in_components [regexp {^COMPONENTS\s} $line]
      continue
    }
    if {[regexp {^END COMPONENTS} $line]} {
      break
    }
    if {![regexp {^\s*-\s+\S+\s+(\S+)} $line -> name]} {
      continue
    }
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      close $file
      error "$def places $name, which no LEF defines"
    }
    set type [$master getType]
    if {[string match CORE* $type] && $type ne "CORE_SPACER"} {
      incr area [expr {[$master getWidth] * [$master getHeight]}]
    }
  }
  close $file
  return $area
}

# Area covered by a list of boxes, overlaps counted once, in database units squared
proc union_area {boxes} {
  set xs {}
  set ys {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set area 0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set xa [lindex $xs $i]
    set xb [lindex $xs $i+1]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set ya [lindex $ys $j]
      set yb [lindex $ys $j+1]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x0 <= $xa && $xb <= $x1 && $y0 <= $ya && $yb <= $y1} {
          incr area [expr {($xb - $xa) * ($yb - $ya)}]
          break
        }
      }
    }
  }
  return $area
}

# A chain is followed from its scan_in port, through each flop's SI and out of its QN, with
# buffers and inverters passed over, until it reaches a scan_out port.
proc chain_next {net flops} {
  set found {}
  set frontier [list $net]
  for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[dict exists $flops [$inst getName]]} {
          if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst]
          }
        } elseif {[regexp {^(BUF|HB|INV)} $master_name]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

run_check check_floorplan {
  foreach name {DEF SCAN_ORDER} {
    if {![info exists ::env($name)]} {
      error "$name is not set"
    }
    if {![file readable $::env($name)]} {
      error "$name names $::env($name), which cannot be read"
    }
  }
  set block [read_layout $::env(DEF) 1]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set macros [macro_rows $block]
  set placed [def_macros $::env(DEF)]
  puts "Layout $::env(DEF)"

  # Outline
  # A DEF keeps no core box, and the rows that read_def takes it from are cut by the macro rows,
  # so the core comes from the flow's settings.
  set settings [flow_settings {DIE_AREA CORE_AREA MIN_ROUTING_LAYER MAX_ROUTING_LAYER}]
  set outline [lmap value [dict get $settings DIE_AREA] {expr {round($value * $dbu)}}]
  set core [lmap value [dict get $settings CORE_AREA] {expr {round($value * $dbu)}}]
  lassign $core core_x0 core_y0 core_x1 core_y1
  set found [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  rule [expr {$found eq $outline}] "die as the flow sets it" \
    "[lmap value $found {um $value}], DIE_AREA [dict get $settings DIE_AREA]"

  # Macro rows
  set misplaced {}
  set turned {}
  set wanted {south,west MY south,east R0 north,west R180 north,east MX}

  # The north row may stand up to one M4 pitch below the top edge, where its pins meet the tracks.
  set tracks [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
  if {$tracks eq "NULL"} {
    error "the layout has no M4 tracks"
  }
  lassign [$tracks getGridPatternY 0] track_origin track_count track_pitch
  set off_track {}
  dict for {key inst} $macros {
    lassign [split $key ,] row pair side
    set box [$inst getBBox]
    set gap [expr {$core_y1 - [$box yMax]}]
    if {($row eq "south" && [$box yMin] != $core_y0) || ($row eq "north" && ($gap < 0 || $gap >= $track_pitch))} {
      lappend misplaced "[$inst getName] at y [um [$box yMin]] to [um [$box yMax]]"
    }
    foreach iterm [$inst getITerms] {
      set pin [$iterm getBBox]
      if {[$iterm getSigType] eq "SIGNAL" && (([$pin yMin] + [$pin yMax]) / 2 - $track_origin) % $track_pitch} {
        lappend off_track "[$inst getName]/[[$iterm getMTerm] getName] at y [um [expr {([$pin yMin] + [$pin yMax]) / 2}]]"
        break
      }
    }
    if {[$inst getOrient] ne [dict get $wanted $row,$side]} {
      lappend turned "[$inst getName] is [$inst getOrient], not [dict get $wanted $row,$side]"
    }
    set status [dict get $placed [$inst getName] status]
    if {$status ni {FIXED FIRM}} {
      lappend misplaced "[$inst getName] is $status, not FIXED"
    }
  }
  foreach row {south north} {
    set previous ""
    for {set pair 0} {$pair < 9} {incr pair} {
      foreach side {west east} {
        set x [[[dict get $macros $row,$pair,$side] getBBox] xMin]
        if {$previous ne "" && $x <= $previous} {
          lappend misplaced "$row pair $pair $side is not east of the macro before it"
        }
        set previous $x
      }
    }
  }
  rule [expr {![llength $misplaced]}] "macro rows flush and in order" \
    "south on y [um $core_y0], north within [um $track_pitch] below [um $core_y1], [llength $misplaced] wrong" $misplaced
  rule [expr {![llength $off_track]}] "macro pins on the M4 tracks" \
    "[llength $off_track] macros off" $off_track
  rule [expr {![llength $turned]}] "macro orientation" \
    "south MY/R0, north R180/MX, [llength $turned] wrong" $turned

  # Pin edges and halos
  # The pin edge is taken from where the signal pins lie, not from the orientation, so that a
  # macro turned the wrong way also shows up here.
  set bad_halo {}
  set away {}
  set keepouts {}
  set spine_y0 $core_y0
  set spine_y1 $core_y1
  set near [expr {round(6.0 * $dbu)}]
  set far [expr {round(1.0 * $dbu)}]
  dict for {key inst} $macros {
    lassign [split $key ,] row pair side
    set box [$inst getBBox]
    set west_pins 0
    set east_pins 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [$iterm getBBox]
      if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
        incr west_pins
      } else {
        incr east_pins
      }
    }
    set pin_edge [expr {$west_pins > $east_pins ? "west" : "east"}]
    if {($side eq "west" && $pin_edge ne "east") || ($side eq "east" && $pin_edge ne "west")} {
      lappend away "[$inst getName] has its pins on its $pin_edge edge"
    }
    set halo [dict get $placed [$inst getName] halo]
    if {![llength $halo]} {
      lappend bad_halo "[$inst getName] has no halo"
      set halo {0 0 0 0}
    }
    set expected [expr {$pin_edge eq "west" ? [list $near $far $far $far] : [list $far $far $near $far]}]
    if {$halo ne $expected} {
      lappend bad_halo "[$inst getName] halo [lmap value $halo {um $value}] (left bottom right top)"
    }
    lassign $halo left bottom right top
    set keepout [list [expr {max([$box xMin] - $left, $core_x0)}] [expr {max([$box yMin] - $bottom, $core_y0)}] \
                      [expr {min([$box xMax] + $right, $core_x1)}] [expr {min([$box yMax] + $top, $core_y1)}]]
    lappend keepouts $keepout
    if {$row eq "south"} {
      set spine_y0 [expr {max($spine_y0, [lindex $keepout 3])}]
    } else {
      set spine_y1 [expr {min($spine_y1, [lindex $keepout 1])}]
    }
  }
  rule [expr {![llength $away]}] "pair pin edges face the channel" \
    "[expr {36 - [llength $away]}] of 36 macros" $away
  rule [expr {![llength $bad_halo]}] "macro halos" \
    "6 um on the pin edge, 1 um elsewhere, [llength $bad_halo] wrong" $bad_halo

  # Spine
  # What the macros and their halos leave of the core, each box clipped to the core and
  # overlaps counted once.
  set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
  set spine_area [expr {$core_area - [union_area $keepouts]}]

  # Standard cells
  set cells 0
  set inside {}
  set unplaced {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {![string match CORE* $type] || $type eq "CORE_SPACER"} {
      continue
    }
    incr cells
    if {![$inst isPlaced]} {
      lappend unplaced [$inst getName]
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] >= $spine_y0 && [$box yMax] <= $spine_y1} {
      continue
    }
    foreach keepout $keepouts {
      lassign $keepout x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        lappend inside "[$inst getName] at ([um [$box xMin]], [um [$box yMin]])"
        break
      }
    }
  }
  if {$cells == 0} {
    error "the layout holds no standard cells"
  }
  rule [expr {![llength $unplaced]}] "standard cells placed" \
    "[llength $unplaced] of $cells unplaced" $unplaced
  rule [expr {![llength $inside]}] "no standard cell in a macro or halo" \
    "[llength $inside] of $cells inside" $inside

  # Utilization
  # The starting figure is taken from the netlist that enters placement, taps included, because
  # placement adds buffers for the scan enable tree and for timing. The layout's own figure is
  # printed beside it.
  set start_def [expr {[info exists ::env(START_DEF)] ? $::env(START_DEF) : $::env(DEF)}]
  if {![file readable $start_def]} {
    error "START_DEF names $start_def, which cannot be read"
  }
  set square [expr {double($dbu) * $dbu}]
  set start [expr {100.0 * [cell_area $start_def] / $spine_area}]
  set now [expr {100.0 * [cell_area $::env(DEF)] / $spine_area}]
  rule [expr {abs($start - 62.0) <= 0.5}] "starting utilization of the spine" \
    [format "%.2f%% in %s (%.1f%% in this layout) of %.0f um2 left by macros and halos, 62 +/- 0.5" \
       $start [file tail $start_def] $now [expr {$spine_area / $square}]]

  # Pins
  set south_macros [lmap {key inst} $macros {
    if {![string match south,* $key]} continue
    set inst
  }]
  set channel_x0 [[[dict get $macros south,4,west] getBBox] xMax]
  set channel_x1 [[[dict get $macros south,4,east] getBBox] xMin]
  set wrong {west {} east {} centre {} scan {} layer {}}
  set counts {west 0 east 0 centre 0 scan 0}
  set supplies {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      dict lappend supplies [$bterm getSigType] $bterm
      continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes $box
        set level [[$box getTechLayer] getRoutingLevel]
        if {$level < 1 || $level > 7} {
          dict lappend wrong layer "$name on [[$box getTechLayer] getName]"
        }
      }
    }
    if {![llength $boxes]} {
      dict lappend wrong layer "$name has no pin shape"
      continue
    }
    switch -glob -- $name {
      req_* {set group west}
      res_* {set group east}
      clk - rst_n - scan_en {set group centre}
      scan_in* - scan_out* {set group scan}
      default {
        dict lappend wrong layer "$name is no port of the interface"
        continue
      }
    }
    dict incr counts $group
    foreach box $boxes {
      set where "$name at ([um [$box xMin]], [um [$box yMin]])"
      switch $group {
        west {
          set ok [expr {[$box xMin] == [$die xMin] && [$box yMin] >= $spine_y0 && [$box yMax] <= $spine_y1}]
        }
        east {
          set ok [expr {[$box xMax] == [$die xMax] && [$box yMin] >= $spine_y0 && [$box yMax] <= $spine_y1}]
        }
        centre {
          set ok [expr {[$box yMin] == [$die yMin] && [$box xMin] >= $channel_x0 && [$box xMax] <= $channel_x1}]
        }
        scan {
          set ok [expr {[$box yMin] == [$die yMin]}]
          foreach macro $south_macros {
            set macro_box [$macro getBBox]
            if {[$box xMin] < [$macro_box xMax] && [$box xMax] > [$macro_box xMin]} {
              set ok 0
            }
          }
        }
      }
      if {!$ok} {
        dict lappend wrong $group $where
      }
    }
  }
  set spine_text "y [um $spine_y0] to [um $spine_y1]"
  rule [expr {![llength [dict get $wrong west]] && [dict get $counts west] == 129}] "req_* on the west edge" \
    "[dict get $counts west] pins, within the spine's $spine_text" [dict get $wrong west]
  rule [expr {![llength [dict get $wrong east]] && [dict get $counts east] == 129}] "res_* on the east edge" \
    "[dict get $counts east] pins, within the spine's $spine_text" [dict get $wrong east]
  rule [expr {![llength [dict get $wrong centre]] && [dict get $counts centre] == 3}] "clk, rst_n, scan_en at pair 4" \
    "south edge, x [um $channel_x0] to [um $channel_x1]" [dict get $wrong centre]
  rule [expr {![llength [dict get $wrong scan]] && [dict get $counts scan] == 32}] "scan pins on the south edge" \
    "[dict get $counts scan] pins, clear of the macros" [dict get $wrong scan]
  rule [expr {![llength [dict get $wrong layer]]}] "signal pins on M1 to M7" \
    "[llength [dict get $wrong layer]] wrong" [dict get $wrong layer]

  # Supply pins
  set off_m9 {}
  set supply_pins 0
  foreach type {POWER GROUND} {
    if {![dict exists $supplies $type]} {
      lappend off_m9 "no $type pin"
      continue
    }
    foreach bterm [dict get $supplies $type] {
      incr supply_pins
      set layers {}
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
      set layers [lsort -unique $layers]
      if {$layers ne "M9"} {
        lappend off_m9 "[$bterm getName] has shapes on [join $layers {, }]"
      }
    }
  }
  rule [expr {![llength $off_m9]}] "supply pins on M9" \
    "$supply_pins pins, [llength $off_m9] wrong" $off_m9

  # Routing layers
  set settings [flow_settings {MIN_ROUTING_LAYER MAX_ROUTING_LAYER}]
  set tech [[ord::get_db] getTech]
  set levels {}
  foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    set layer [$tech findLayer [dict get $settings $name]]
    if {$layer eq "NULL"} {
      error "$name names [dict get $settings $name], which the technology lacks"
    }
    lappend levels [$layer getRoutingLevel]
  }
  lassign $levels low high
  rule [expr {$low >= 1 && $high <= 7 && $low <= $high}] "flow routes signals on M1 to M7" \
    "[dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER]"

  # Signal wires
  set high_wires {}
  set paths 0
  dict for {net wires} [def_routing $::env(DEF) $block] {
    foreach wire $wires {
      lassign $wire layer top
      incr paths
      if {$top > 7} {
        lappend high_wires "$net reaches [[$tech findRoutingLayer $top] getName] in a path on $layer"
      }
    }
  }
  set routed [expr {$paths ? "$paths wire paths" : "no signal wires, layout not routed"}]
  rule [expr {![llength $high_wires]}] "no signal wire on M8 or M9" \
    "$routed, [llength $high_wires] above M7" $high_wires

  # Scan flops
  set flops {}
  set plain {}
  foreach cell [all_registers -cells] {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[string match SDFH* [$master getName]]} {
      dict set flops [$inst getName] $inst
    } else {
      lappend plain "[$inst getName] is a [$master getName]"
    }
  }
  rule [expr {![llength $plain] && [dict size $flops]}] "every flop a scan flop" \
    "[dict size $flops] SDFH flops, [llength $plain] others" $plain

  # Scan enable, through buffers and inverter pairs
  # The routed block's scan-enable tree also holds inverter pairs from the repairs, so an SE pin
  # counts when it is reached through an even number of inverters.
  set scan_enable [[$block findBTerm scan_en] getNet]
  set enabled {}
  set inverted {}
  set frontier [list [list $scan_enable 0]]
  while {[llength $frontier]} {
    set next {}
    foreach item $frontier {
      lassign $item net parity
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[dict exists $flops [$inst getName]] && [[$iterm getMTerm] getName] eq "SE"} {
          if {$parity} {
            dict set inverted [$inst getName] 1
          } else {
            dict set enabled [$inst getName] 1
          }
        } elseif {[regexp {^(BUF|HB|INV)} $master_name]} {
          set flip [expr {[string match INV* $master_name] ? !$parity : $parity}]
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [list [$output getNet] $flip]
            }
          }
        }
      }
    }
    set frontier $next
  }
  set unenabled [lmap name [dict keys $flops] {
    if {[dict exists $enabled $name]} continue
    set name
  }]
  rule [expr {![llength $unenabled] && ![dict size $inverted]}] "scan_en reaches every SE" \
    "[dict size $enabled] of [dict size $flops] through buffers and inverter pairs, [dict size $inverted] inverted" \
    [concat $unenabled [lmap name [dict keys $inverted] {string cat "$name inverted"}]]

  # Scan chains
  set broken {}
  set chained {}
  set lengths {}
  set traced {}
  for {set chain 0} {$chain < 16} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      lappend broken "scan_in\[$chain\] is not connected"
      continue
    }
    set net [$port getNet]
    set order {}
    while 1 {
      set found [chain_next $net $flops]
      if {[llength $found] != 1} {
        set after [expr {[llength $order] ? "flop [lindex $order end]" : "scan_in\[$chain\]"}]
        lappend broken "chain $chain has [llength $found] successors after $after"
        break
      }
      lassign [lindex $found 0] kind item
      if {$kind eq "port"} {
        if {$item ne "scan_out\[$chain\]"} {
          lappend broken "chain $chain ends at $item"
        }
        break
      }
      set name [$item getName]
      if {[dict exists $chained $name]} {
        lappend broken "chain $chain runs into $name a second time"
        break
      }
      dict set chained $name $chain
      lappend order $name
      set net [[$item findITerm QN] getNet]
      if {$net eq "NULL"} {
        lappend broken "chain $chain stops at $name, whose QN is open"
        break
      }
    }
    lappend lengths [llength $order]
    dict set traced $chain $order
  }
  set missing [expr {[dict size $flops] - [dict size $chained]}]
  if {$missing > 0} {
    lappend broken "$missing scan flops on no chain"
  }
  rule [expr {![llength $broken]}] "16 scan chains traced" \
    "[dict size $chained] of [dict size $flops] flops, lengths [join [lsort -integer -unique $lengths] /]" $broken
  # Release 1.1 adds its 32 counter flops to chains 13 to 15 only, which then run up to 12 flops
  # longer than the others (CHAIN_SPREAD=12). The chains of 1.0 differ by one flop at most.
  set limit [expr {[info exists ::env(CHAIN_SPREAD)] ? $::env(CHAIN_SPREAD) : 1}]
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  rule [expr {$spread <= $limit}] "scan chains balanced within $limit" \
    "[tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, a spread of $spread"

  # Chain order file
  set file [open $::env(SCAN_ORDER)]
  set listed {}
  set chain ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {[regexp {^chain (\d+) length (\d+) } $line -> chain length]} {
      dict set listed $chain {}
      dict set declared $chain $length
    } elseif {$chain ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
      dict lappend listed $chain $name
    } else {
      close $file
      error "unparsed line in $::env(SCAN_ORDER): $line"
    }
  }
  close $file
  set differ {}
  for {set chain 0} {$chain < 16} {incr chain} {
    if {![dict exists $listed $chain]} {
      lappend differ "chain $chain is not listed"
    } elseif {[dict get $listed $chain] ne [dict get $traced $chain]} {
      lappend differ "chain $chain differs from the netlist"
    } elseif {[llength [dict get $listed $chain]] != [dict get $declared $chain]} {
      lappend differ "chain $chain lists [llength [dict get $listed $chain]] flops, its header says [dict get $declared $chain]"
    }
  }
  rule [expr {![llength $differ]}] "chain order file matches" [file tail $::env(SCAN_ORDER)] $differ
}

if {$failures} {
  puts "check_floorplan: $failures rules failed"
  exit 1
}
puts "check_floorplan: all rules pass"
