# After the clock tree of release 1.4, as in release 1.2

# Leaf drivers, gate copies and the buffers of ungated registers keep their sizes. The repairs would
# otherwise size them down for area, which took the mean register clock 45 ps later in a first run.
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^clock_(leaf|free)_} [$inst getName]] || [string match ICG* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

set here [file dirname [info script]]
source [file join $here .. 1_3 clock_root.tcl]
source [file join $here .. macro_clock.tcl]
source [file join $here .. 1_3 macro_root.tcl]
source [file join $here .. 1_2 macro_windows.tcl]
source [file join $here .. 1_2 scan_branches.tcl]

# Zero-logic transfers against their skew bound, before any hold repair, in a session with the fast
# corner alone. A miss stops the stage unless the pending list carries it.
set tree_db $::env(RESULTS_DIR)/4_1_cts_tree.odb
write_db $tree_db
set pair_report $::env(REPORTS_DIR)/pair_skew.txt
set status [catch {exec env ODB=$tree_db BOUND=$::env(PAIR_SKEW_BOUND) OUTPUT=$pair_report \
                     $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit \
                     $::env(PROJECT_DIR)/scripts/pair_skew.tcl 2>@1} text]
puts $text
if {$status} {
  set pending $::env(PROJECT_DIR)/signoff/pending
  if {![file readable $pending] || ![regexp -line {^cedar_emt_1_4_pair_skew\s} [exec cat $pending]]} {
    error "zero-logic transfers over their skew bound, see $pair_report"
  }
  puts "Pair skew: over the bound, as the pending list states"
}

# Constraints with the built tree
set ::clock_tree_built 1
source $::env(FUNCTIONAL_SDC)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_timing_derate -late 1.20 -cell_delay [get_cells macro_clock_*]
set_timing_derate -late 1.20 -net_delay [get_nets macro_clock_*_net]

# Setup only. Hold is repaired once, on the global routes, whose clock wires come nearer to the
# routed block than the estimates here: repaired here as well, a run took 1,014 cells here and
# then another 1,703 on the global routes, mostly at different ends.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
