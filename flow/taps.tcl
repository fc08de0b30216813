# Rows and taps

# Rows are cut around each macro by its own halo, which leaves them in the spine alone. A row piece
# under 14 um would get no tap, so none is kept.
cut_rows -row_min_width 14

# The grid's M5 straps stop at a macro's halo and don't reach a rail that lies within 0.3 um of
# it, so such rows go too. That is the first and last row of the spine.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(0.3 * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    lappend keepouts [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                           [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 &&
        [$box yMax] + $reach > $y0 && [$box yMin] - $reach < $y1} {
      puts "Row [$row getName] at y [expr {[$box yMin] / double($dbu)}] is too near a macro"
      odb::dbRow_destroy $row
      break
    }
  }
}

# Taps and end caps, so that no cell lies more than 25 um from a tap in its row
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME)
