# Supply pins on M9
set block [ord::get_db_block]
set die [$block getDieArea]

# pdngen makes a pin stub wherever a rail or strap meets the die edge, because die and core are one.
# The block's supply pins are its M9 straps alone, so each pin is made anew from them, and every
# supply shape must lie inside the die.
foreach name {VDD VSS} {
  set shapes {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
          || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        error "$name has a shape outside the die at ([$box xMin] [$box yMin]) ([$box xMax] [$box yMax])"
      }
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      if {[$box yMin] != [$die yMin] || [$box yMax] != [$die yMax]} {
        error "$name strap on M9 at x [$box xMin] does not span the die"
      }
      lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![llength $shapes]} {
    error "$name has no strap on M9"
  }

  set bterm [$block findBTerm $name]
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $bterm]
  foreach shape $shapes {
    odb::dbBox_create $pin {*}$shape
  }
  $pin setPlacementStatus FIRM
}
