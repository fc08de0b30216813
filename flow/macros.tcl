# Macro rows
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

set channel 12.0
set pin_halo 6.0
set edge_halo 1.0

source [file join [file dirname [info script]] macro_rows.tcl]
set macros [macro_rows $block]

set master [[dict get $macros south,0,west] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set pitch [expr {2 * $width + $channel + 2 * $edge_halo}]

# M4 tracks, and the centre of a macro's first signal pin
set tracks [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
lassign [$tracks getGridPatternY 0] track_origin track_count track_pitch
proc pin_y {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set box [$iterm getBBox]
      return [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  error "[$inst getName] has no signal pin"
}

# Nine facing pairs a row, west to east by generate index. The orientations turn each pair's pin
# edges to its channel and the clock, control and address pins of both rows to the spine.
set orientation {south,west MY south,east R0 north,west R180 north,east MX}

dict for {key inst} $macros {
  lassign [split $key ,] row pair side
  set x [expr {$core_x0 + $edge_halo + $pair * $pitch}]
  if {$side eq "east"} {
    set x [expr {$x + $width + $channel}]
  }
  set y [expr {$row eq "south" ? $core_y0 : $core_y1 - $height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation [dict get $orientation $row,$side]

  # A mirrored macro's pins are on the M4 tracks only for some heights of the core. The north row
  # is moved down to the first place where they are, which is less than one track pitch.
  set offset [expr {([pin_y $inst] - $track_origin) % $track_pitch}]
  if {$offset != 0} {
    if {$row eq "south"} {
      error "[$inst getName] on the south edge has its pins off the M4 tracks"
    }
    place_macro -macro_name [$inst getName] -location [list $x [expr {$y - double($offset) / $dbu}]] \
      -orientation [dict get $orientation $row,$side]
  }

  # The halo is 6 um on the pin edge, so that a pair's halos meet in the channel, and 1 um on the
  # other edges. It keeps standard cells out of the channels and the gaps between pairs.
  set near [expr {round($pin_halo * $dbu)}]
  set far [expr {round($edge_halo * $dbu)}]
  if {$side eq "west"} {
    odb::dbBox_create $inst $far $far $near $far
  } else {
    odb::dbBox_create $inst $near $far $far $far
  }
}
