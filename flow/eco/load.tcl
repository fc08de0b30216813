# Libraries, database and constraints of one ECO step, at the slow and the fast corner
define_corners slow fast
foreach flavour {LVT SLVT} {
  foreach group {INVBUF AO OA SIMPLE SEQ} {
    read_liberty -corner slow [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib*]
    read_liberty -corner fast [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_FF_nldm_2*.lib*]
  }
}
read_liberty -corner slow $platform/lib/NLDM/fakeram_256x128.lib
read_liberty -corner fast $platform/lib/NLDM/fakeram_256x128.lib
read_db $results/$stage.odb
read_sdc $results/eco.sdc
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
