# Supply pins on M9
set block [ord::get_db_block]

# The grid makes pin shapes wherever a rail or strap meets the die edge, because die and core are
# one. The block's supply pins are its M9 straps alone, so each pin is made anew from its M9
# shapes. The wires stay as they are.
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  foreach pin [$bterm getBPins] {
    set shapes {}
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getName] eq "M9"} {
        lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set status [$pin getPlacementStatus]
    odb::dbBPin_destroy $pin
    if {[llength $shapes]} {
      set pin [odb::dbBPin_create $bterm]
      foreach shape $shapes {
        odb::dbBox_create $pin {*}$shape
      }
      $pin setPlacementStatus $status
    }
  }
  if {![llength [$bterm getBPins]]} {
    error "$name has no pin on M9"
  }
}
