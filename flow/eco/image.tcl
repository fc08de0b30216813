# Pictures of the ECO block from its DEF, whole and at the east end with only the splice
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(IMAGE_DEF)

# The grid and its M9 pins would hide the cells, and this session writes nothing back, so they go.
foreach net [[ord::get_db_block] getNets] {
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
  if {[$net isSpecial]} {
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }
}

save_image -resolution 0.2 $::env(IMAGE_FILE)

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
