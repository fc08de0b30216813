# Timing of the routed block on its extracted wires, with the macro clock leads
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set platform $::env(PLATFORM_DIR)

define_corners slow fast
foreach flavour {LVT SLVT} {
  foreach group {INVBUF AO OA SIMPLE SEQ} {
    read_liberty -corner slow [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib*]
    read_liberty -corner fast [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_FF_nldm_2*.lib*]
  }
}
read_liberty -corner slow $platform/lib/NLDM/fakeram_256x128.lib
read_liberty -corner fast $platform/lib/NLDM/fakeram_256x128.lib
read_db $results/6_final.odb
read_sdc $results/6_final.sdc
read_spef -corner slow $results/6_final.spef
read_spef -corner fast $results/6_final.spef

set out [open $reports/route_timing.txt w]
puts $out "setup WNS [format %.1f [worst_slack -max]] ps, TNS [format %.1f [total_negative_slack -max]] ps"
puts $out "hold WNS [format %.1f [worst_slack -min]] ps, TNS [format %.1f [total_negative_slack -min]] ps"

# Macro clock leads over the mouth registers
source [file join [file dirname [info script]] macro_rows.tcl]
proc clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] in $scene"
  }
  expr {($early + $late) / 2.0}
}

puts $out ""
puts $out [format "%-6s %4s %9s %9s" row pair "slow ps" "fast ps"]
dict for {key inst} [macro_rows [ord::get_db_block]] {
  lassign [split $key ,] row pair side
  if {$side ne "west"} {
    continue
  }
  set inputs [get_pins [$inst getName]/ce_in]
  set registers [get_fanin -to $inputs -startpoints_only -only_cells -flat]
  set clock_pin [get_pins -of_objects $registers -filter "is_register_clock == 1"]
  set leads {}
  foreach scene {slow fast} {
    lappend leads [expr {[clock_arrival $clock_pin $scene] - [clock_arrival [get_pins [$inst getName]/clk] $scene]}]
  }
  puts $out [format "%-6s %4d %9.1f %9.1f" $row $pair {*}$leads]
}
close $out
