# Pins
source [file join [file dirname [info script]] macro_rows.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macros [macro_rows $block]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]

# Spine and channel mouths
set spine_y0 0
set spine_y1 1e9
set mouths {}
dict for {key inst} $macros {
  lassign [split $key ,] row pair side
  set box [$inst getBBox]
  if {$row eq "south"} {
    set spine_y0 [expr {max($spine_y0, [$box yMax] / double($dbu))}]
    dict set edges $pair,$side [expr {$side eq "west" ? [$box xMax] : [$box xMin]}]
  } else {
    set spine_y1 [expr {min($spine_y1, [$box yMin] / double($dbu))}]
  }
}
for {set pair 0} {$pair < 9} {incr pair} {
  lappend mouths [expr {([dict get $edges $pair,west] + [dict get $edges $pair,east]) / 2.0 / $dbu}]
}

# Request and result buses, south to north
set margin 2.0
set request [list req_valid]
set result [list res_valid]
for {set bit 0} {$bit < 128} {incr bit} {
  lappend request req_data\[$bit\]
  lappend result res_data\[$bit\]
}
set step [expr {($spine_y1 - $spine_y0 - 2 * $margin) / ([llength $request] - 1)}]
set y [expr {$spine_y0 + $margin}]
foreach west $request east $result {
  place_pin -pin_name $west -layer M4 -location [list $die_x0 $y] -force_to_die_boundary
  place_pin -pin_name $east -layer M4 -location [list $die_x1 $y] -force_to_die_boundary
  set y [expr {$y + $step}]
}

# Clock, reset and scan enable in the overflow pair's channel
set middle [lindex $mouths 4]
place_pin -pin_name clk -layer M3 -location [list $middle $die_y0] -force_to_die_boundary
place_pin -pin_name rst_n -layer M3 -location [list [expr {$middle - 2.0}] $die_y0] -force_to_die_boundary
place_pin -pin_name scan_en -layer M3 -location [list [expr {$middle + 2.0}] $die_y0] -force_to_die_boundary

# Scan chains, two to a channel, west to east
set chain 0
foreach pair {0 1 2 3 5 6 7 8} {
  set x [lindex $mouths $pair]
  foreach offset {-4.0 -1.5} port {scan_in scan_out} {
    place_pin -pin_name $port\[$chain\] -layer M3 -location [list [expr {$x + $offset}] $die_y0] \
      -force_to_die_boundary
  }
  incr chain
  foreach offset {1.5 4.0} port {scan_in scan_out} {
    place_pin -pin_name $port\[$chain\] -layer M3 -location [list [expr {$x + $offset}] $die_y0] \
      -force_to_die_boundary
  }
  incr chain
}
