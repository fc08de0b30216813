# Macro rows by name

# Dictionary from "row,pair,side" (as south,4,west) to the instance
proc macro_rows {block} {
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
      continue
    }
    if {![regexp {^(north|south)\\?\[([0-8])\\?\][./]u_pair[./]u_(west|east)[./]u_macro$} \
            [$inst getName] -> row pair side]} {
      error "macro [$inst getName] is in no row"
    }
    dict set macros $row,$pair,$side $inst
  }
  if {[dict size $macros] != 36} {
    error "found [dict size $macros] of the 36 macros"
  }
  return $macros
}
