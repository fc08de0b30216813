# Pictures of the ECO block from its DEF, whole and at the east end with only the splice
source [file join [file dirname [info script]] .. image.tcl]

# East end with only the splice: its cells, the nets that it routed and the macros
proc names_in {paths} {
  set names {}
  foreach path $paths {
    set file [open $path]
    foreach name [split [string trim [read $file]] \n] {
      dict set names $name 1
    }
    close $file
  }
  return $names
}
set cells [names_in $::env(ECO_CELLS)]
set nets [names_in $::env(ECO_NETS)]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![dict exists $cells [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if {![dict exists $nets [$net getName]] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
save_image -resolution 0.05 -area $::env(IMAGE_AREA) $::env(IMAGE_ZOOM_FILE)
