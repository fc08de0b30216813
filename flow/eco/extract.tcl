# Extraction and timing of an ECO database, in a session that writes no database
# Extraction drops the router's patches from the database in memory, so the repair reads the
# parasitics that this session writes, and never extracts itself.
set results $::env(RESULTS_DIR)
set platform $::env(PLATFORM_DIR)
set stage $::env(ECO_STAGE)

source [file join [file dirname [info script]] load.tcl]

# Both corners read the one extraction that the kit's rules give, as in the final report.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/$stage.spef
read_spef -corner slow $results/$stage.spef
read_spef -corner fast $results/$stage.spef

set line "$stage:"
foreach corner {slow fast} {
  append line [format " setup %s %.1f ps, hold %s %.1f ps," $corner [worst_slack -max -corner $corner] \
                 $corner [worst_slack -min -corner $corner]]
}
puts [string trimright $line ,]

set pins [get_pins -quiet u_status.*/*]
set report $results/${stage}_timing.txt
file delete $report
foreach {corner limit} {slow max fast min} {
  report_checks -through $pins -path_delay $limit -corner $corner -format full_clock_expanded -digits 1 >> $report
  report_checks -path_delay $limit -corner $corner -group_path_count 10 -format end >> $report
}
