# Signal pins of the routed block by edge, in order along each edge
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]

set pins {west {} north {} east {} south {}}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set boxes {}
  foreach pin [$bterm getBPins] {
    lappend boxes {*}[$pin getBoxes]
  }
  if {[llength $boxes] != 1} {
    error "$name has [llength $boxes] pin shapes, not one"
  }
  set box [lindex $boxes 0]
  set edges {}
  if {[$box xMin] == [$die xMin]} { lappend edges west }
  if {[$box xMax] == [$die xMax]} { lappend edges east }
  if {[$box yMin] == [$die yMin]} { lappend edges south }
  if {[$box yMax] == [$die yMax]} { lappend edges north }
  if {[llength $edges] != 1} {
    error "$name is not on exactly one die edge"
  }
  set edge [lindex $edges 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
  set along [expr {$edge in {west east} ? $y : $x}]
  dict lappend pins $edge [list $along $name [[$box getTechLayer] getName] $x $y]
}

set out [open $::env(PIN_ORDER_FILE) w]
puts $out "port,edge,layer,x_um,y_um"
dict for {edge list} $pins {
  foreach entry [lsort -real -index 0 $list] {
    lassign $entry along name layer x y
    puts $out [format "%s,%s,%s,%.4f,%.4f" $name $edge $layer $x $y]
  }
}
close $out
