# Grid additions of release 1.3
# The floorplan builds the grid of 1.0 and 1.2 (flow/pdn.tcl), and these straps join it after the
# clock tree. The placer reads the grid: built with them at the floorplan, two runs placed the design
# anew, and neither kept 1.2's timing and macro windows (Release 1.3 attempts in the run record). Each
# added strap is a copy of a strap of the same rail, shifted to where the drop map asks for it, with
# the vias that joined the original to the layers above and below. The straps of those layers run on
# past the copy, so every via lands on metal.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Copy the strap pieces on a layer whose centre lies within a band, and their vias to the layers
# named, shifted by dx and dy in um, optionally cut to a span along the strap
proc copy_straps {net layer band via_layers dx dy {span {}}} {
  upvar 1 dbu dbu die die
  set swire [lindex [$net getSWires] 0]
  lassign [lmap value $band {expr {round($value * $dbu)}}] low high
  set dx [expr {round($dx * $dbu)}]
  set dy [expr {round($dy * $dbu)}]
  set vertical [expr {$dy == 0}]
  if {[llength $span]} {
    lassign [lmap value $span {expr {round($value * $dbu)}}] first last
  } else {
    set first [expr {$vertical ? [$die yMin] : [$die xMin]}]
    set last [expr {$vertical ? [$die yMax] : [$die xMax]}]
  }
  set pieces 0
  set vias 0
  foreach box [$swire getWires] {
    set centre [expr {$vertical ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
    set along [expr {$vertical ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
    if {$centre < $low || $centre > $high || $along < $first || $along > $last} {
      continue
    }
    if {[$box isVia]} {
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[[$via getBottomLayer] getName] ni $via_layers} {
        continue
      }
      lassign [$box getViaXY] x y
      odb::dbSBox_create $swire $via [expr {$x + $dx}] [expr {$y + $dy}] [$box getWireShapeType]
      incr vias
    } elseif {[[$box getTechLayer] getName] eq $layer} {
      set x0 [expr {[$box xMin] + $dx}]
      set y0 [expr {[$box yMin] + $dy}]
      set x1 [expr {[$box xMax] + $dx}]
      set y1 [expr {[$box yMax] + $dy}]
      if {$vertical} {
        set y0 [expr {max($y0, $first)}]
        set y1 [expr {min($y1, $last)}]
      } else {
        set x0 [expr {max($x0, $first)}]
        set x1 [expr {min($x1, $last)}]
      }
      if {$x0 < [$die xMin] || $y0 < [$die yMin] || $x1 > [$die xMax] || $y1 > [$die yMax]} {
        error "a copy of [$net getName]'s $layer strap at ([$box xMin] [$box yMin]) would leave the die"
      }
      odb::dbSBox_create $swire [$box getTechLayer] $x0 $y0 $x1 $y1 [$box getWireShapeType]
      incr pieces
    }
  }
  if {$pieces == 0 || $vias == 0} {
    error "no $layer strap of [$net getName] with vias in the band $band um"
  }
  puts "Grid: [$net getName] $layer strap copied by ($dx $dy) nm, $pieces pieces and $vias vias"
}

# Spine straps on M8
# M8 carries no signals, so these cost no tracks. The three straps of each rail that cross the spine
# and its edges (y 68.8, 90.4 and 112.0 um for VDD) are copied 10.8 um north, which halves the M7
# segments that feed the spine rows (y 85.3 to 122.3 um) from 21.6 to 10.8 um.
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach band {{66 75} {88 97} {109 118}} {
    copy_straps $net M8 $band {M7 M8} 0 10.8
  }
}

# Spine straps on M7
# West of the clock root, the probe records' registers, clock leaves and gate copies draw the most
# current per um of the spine, and 1.2's worst VSS point (18.4 mV at x 71.6 um) took 5.1 mV in M6
# straps and 5.3 mV in M7 straps. A pair over the spine and its M8 straps only (y 78.8 to 126.8 um)
# in the gaps east of the pairs at x 45 and 67 um cuts those M6 segments from 21.6 to about 11 um.
# They sit 10 um and 9 um east of their pairs, offsets taken from a scan of 1.2's global route that
# placed those pairs 0.216 um west of where they are. Counted as built (strap-tracks-1.3), the second
# pair is 2 tracks short of spare, which signoff/pending lists. The gap east of x 88 um has no spare
# tracks within 3 to 18 um of its pair, so it gets no strap.
foreach name {VDD VSS} {
  set net [$block findNet $name]
  copy_straps $net M7 {44.0 46.5} {M6 M7} 10.0 0 {78.8 126.8}
  copy_straps $net M7 {65.6 68.1} {M6 M7} 9.0 0 {78.8 126.8}
}

# East edge pair on M7
# The cells east of the last M9 stripe (x 418.4 um) are fed over M6 from the M7 pair at x 412 to
# 413 um, up to 14 um away, which put 1.2's worst VDD point on the result registers there. Each
# rail's last M7 strap is copied 10.6 um east, with its vias to M6 and M8, whose straps run on to the
# die edge.
foreach name {VDD VSS} {
  copy_straps [$block findNet $name] M7 {411.9 414.1} {M6 M7} 10.6 0
}
