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
