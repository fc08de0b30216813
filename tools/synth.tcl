# Synthesis of Cedar-EMT with gatesyn, driven by tools/tools.mk

set platform $::env(PLATFORM_DIR)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# Libraries
# LVT comes first, so that flops and clock buffers are LVT and the time unit is ps. The macro's
# view is in ns and pF and must come last.
foreach flavour {LVT SLVT} {
  foreach group {INVBUF AO OA SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib.gz]
  }
}
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef

# Cells
# DFFHQx4 and the other flops without an SDFH twin are barred, so that every flop can be swapped
# for a scan flop after the floorplan. FAx1 has no stronger size, and in the syndrome trees it
# drove wires that repair could not mend.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* FAx1*}

# Registers and hierarchy
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across

# Design
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_FILES)
link_design

# The clock gates are instantiated in emt_clock_gate and must stay as written.
set gates [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_L"]
puts "clock gates kept: [llength $gates]"
if {[llength $gates]} {
  set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize

# Results
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage > $out/cells_by_module.txt
report_cell_usage -flat > $out/cells.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat -paths $out/$::env(SYNTH_TOP).v

# Cells by unit
# A unit is the first level of a cell's name without its generate index, so that all eighteen
# north pairs count as north. Cells that synthesis made at the top count as cedar_emt.
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set units {}
set names {}
foreach cell [get_cells -hierarchical *] {
  set name [get_full_name $cell]
  if {![regexp {^([A-Za-z_][A-Za-z0-9_]*)(\[[0-9]+\])?[./]} $name -> unit]} {
    set unit cedar_emt
  }
  set kind [expr {[dict exists $registers $name] ? "flops" : "logic"}]
  if {[get_property $cell is_macro]} {
    set kind macros
  }
  dict incr units $unit,$kind
  dict incr units $unit,nm2 [expr {round(1e6 * [get_property $cell area])}]
  dict set names $unit 1
}
set table [open $out/units.txt w]
puts $table [format "%-18s %8s %8s %7s %10s" unit logic flops macros "area um2"]
foreach unit [lsort [dict keys $names]] {
  set row [list $unit]
  foreach kind {logic flops macros} {
    lappend row [expr {[dict exists $units $unit,$kind] ? [dict get $units $unit,$kind] : 0}]
  }
  puts $table [format "%-18s %8d %8d %7d %10.1f" {*}$row [expr {[dict get $units $unit,nm2] / 1e6}]]
}
close $table
