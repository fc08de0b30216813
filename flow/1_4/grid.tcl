# Grid additions of release 1.4
# As in release 1.3, the floorplan builds the grid of 1.0 (flow/pdn.tcl), and these straps join it
# before the global route, so that the placement and tree are those of the trial route on that grid
# (make grt-1.4-trial), on which every strap below was counted by the strap-track check. Each added
# strap is a copy of a strap of the same rail with the vias that joined the original to the layers
# above and below, whose straps run on past the copy.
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
# As in 1.3: the three straps of each rail that cross the spine and its edges are copied 10.8 um
# north, which halves the M7 segments that feed the spine rows. M8 carries no signals.
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach band {{66 75} {88 97} {109 118}} {
    copy_straps $net M8 $band {M7 M8} 0 10.8
  }
}

# Spine straps on M7
# West of the clock root, as in 1.3, a pair over the spine and its M8 straps only (y 78.8 to
# 126.8 um) goes east of each of the pairs at x 45 and 67 um, 11 um away, close to the middle of
# each 21.6 um gap, where the trial route leaves M7 tracks spare. East of x 88 um no offset from 3
# to 18 um does, so that gap gets no strap.
foreach name {VDD VSS} {
  set net [$block findNet $name]
  copy_straps $net M7 {44.0 46.5} {M6 M7} 11.0 0 {78.8 126.8}
  copy_straps $net M7 {65.6 68.1} {M6 M7} 11.0 0 {78.8 126.8}
}

# East edge pair on M7
# As in 1.3, each rail's last M7 strap is copied 10.6 um east, for the result registers east of the
# last M9 stripe.
foreach name {VDD VSS} {
  copy_straps [$block findNet $name] M7 {411.9 414.1} {M6 M7} 10.6 0
}

# Macro rows on M6
# 1.3's worst points were macro pins in the middle of the macros' height, with 6.7 mV of the 14.8 mV
# in M6 straps, and the macros draw 11% more at 1.5 GHz. The returns of the far groups take most
# M6 tracks over the rows near the spine and round x 195 and 300 um. The pairs at y 33.4 and 44.2 um
# (south) and 152.2 and 163.0 um (north) are the only ones whose copies 5.4 um away leave M6 tracks
# spare along the whole row on the trial route, so they alone are copied, with their vias to M5
# and M7.
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach band {{33.0 34.0} {43.8 44.8} {151.8 152.8} {162.6 163.6}} {
    copy_straps $net M6 $band {M5 M6} 0 5.4
  }
}
