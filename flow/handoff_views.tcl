# Timing model of the routed block at one corner
set results $::env(RESULTS_DIR)
set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)

foreach flavour {LVT SLVT} {
  foreach group {INVBUF AO OA SIMPLE SEQ} {
    set files [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib*]
    if {[llength $files] != 1} {
      error "expected one $group $flavour library at $corner, found: $files"
    }
    read_liberty $files
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# The kit has one set of extraction rules, so the one SPEF serves every corner. It is read ahead
# of the SDC, so that the port budgets count from the mean clock arrival on extracted wires.
read_db $results/6_final.odb
read_spef $results/6_final.spef

# The SDC helper takes its reference register from the built tree only when this flag is set.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

write_timing_model -library_name cedar_emt_$corner $::env(VIEW_FILE)

# The SDC as the timer holds it, with the helper's budgets written out as plain numbers
if {[info exists ::env(RESOLVED_SDC)]} {
  write_sdc -no_timestamp $::env(RESOLVED_SDC)
}
