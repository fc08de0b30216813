# Timing of the placed block at the slow corner, with ideal clocks
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set platform $::env(PLATFORM_DIR)

foreach flavour {LVT SLVT} {
  foreach group {INVBUF AO OA SIMPLE SEQ} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $results/3_place.odb
read_sdc $results/3_place.sdc
source [file join [file dirname [info script]] setRC.tcl]
estimate_parasitics -placement

set out [open $reports/place_timing.txt w]
puts $out "WNS [format %.1f [worst_slack -max]] ps"
puts $out "TNS [format %.1f [total_negative_slack -max]] ps"
puts $out "endpoints failing [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]"

# Worst path by unit
# A unit is the first level of an instance's name, with the generate index dropped, so that the
# eighteen north pairs count as one. Cells that synthesis left at the top count as cedar_emt.
set units {}
foreach pin [all_registers -data_pins] {
  set name [get_full_name $pin]
  if {[regexp {^([^./]+?)(\\?\[[0-9]+\\?\])?[.]} $name -> unit]} {
    dict lappend units $unit $pin
  } else {
    dict lappend units cedar_emt $pin
  }
}
puts $out ""
puts $out [format "%-16s %9s  %s" unit slack "worst path"]
dict for {unit pins} $units {
  set path [lindex [find_timing_paths -path_delay max -to $pins -group_path_count 1] 0]
  if {$path eq ""} {
    puts $out [format "%-16s %9s" $unit untimed]
    continue
  }
  puts $out [format "%-16s %9.1f  %s -> %s" $unit [get_property $path slack] \
               [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Bank groups
# For each group: the worst slack of its access (macro inputs at edge 5, read data into the
# capture registers, capture registers onward), and the Manhattan distance from its macros'
# read-data pins to the compare registers that they feed, straight and along the register stages.
source [file join [file dirname [info script]] macro_rows.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slots [expr {[llength [get_cells {way_return\[0\].u_return.compare_word*}]] / 128}]

# Names in the database and in timing patterns escape the brackets of a flattened name.
proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc centre {block name} {
  set inst [$block findInst [escaped $name]]
  if {$inst eq "NULL"} {
    error "no register $name"
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc worst {paths} {
  set path [lindex $paths 0]
  expr {$path eq "" ? 1e9 : [get_property $path slack]}
}

set groups {}
dict for {key inst} [macro_rows $block] {
  lassign [split $key ,] row pair side
  set way [expr {$row eq "north" ? 0 : 1}]
  set index [expr {$side eq "west" ? 0 : 1}]
  if {$pair == 4} {
    set group [expr {$slots == 4 ? 0 : $way}]
    set slot [expr {$slots == 4 ? 2 * $way + $index : $index}]
    set name "overflow $group"
    set stages [list {u_overflow_return.compare_word[%d]$_DFF_P_}]
  } else {
    set position [expr {$pair < 4 ? $pair : $pair - 1}]
    set group [expr {$slots == 4 ? $position / 2 : $position}]
    set slot [expr {$slots == 4 ? ($position % 2) * 2 + $index : $index}]
    set half [expr {$group / (8 / $slots)}]
    set name "way $way group $group"
    set stages [list [format {way_return[%d].u_return.halves.half_stage[%d].data_q[%%d]$_DFF_P_} $way $half] \
                     [format {way_return[%d].u_return.compare_word[%%d]$_DFF_P_} $way]]
  }
  set macro [$inst getName]
  set capture [format {%s[%d].u_pair.capture[%d].data_q[%%d]$_DFF_P_} $row $pair $index]

  set slack [worst [find_timing_paths -through [get_pins $macro/rd_out*] -group_path_count 1]]
  foreach pins {addr_in* wd_in* ce_in we_in} {
    set slack [expr {min($slack, [worst [find_timing_paths -to [get_pins $macro/$pins] -group_path_count 1]])}]
  }
  set registers [get_cells [escaped [format {%s[%d].u_pair.capture[%d].data_q*} $row $pair $index]]]
  set slack [expr {min($slack, [worst [find_timing_paths -from $registers -group_path_count 1]])}]

  set straight 0
  set along 0
  for {set bit 0} {$bit < 128} {incr bit} {
    set box [[$inst findITerm "rd_out\[$bit\]"] getBBox]
    set pin [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set next [centre $block [format $capture $bit]]
    set length [distance $pin $next]
    foreach stage $stages {
      set here $next
      set next [centre $block [format $stage [expr {$slot * 128 + $bit}]]]
      set length [expr {$length + [distance $here $next]}]
    }
    set straight [expr {max($straight, [distance $pin $next])}]
    set along [expr {max($along, $length)}]
  }
  dict lappend groups $name [list $slack $straight $along]
}

puts $out ""
puts $out [format "%-18s %9s %12s %12s" "bank group" slack "straight um" "along um"]
foreach name [lsort [dict keys $groups]] {
  set slack 1e9
  set straight 0
  set along 0
  foreach entry [dict get $groups $name] {
    lassign $entry each_slack each_straight each_along
    set slack [expr {min($slack, $each_slack)}]
    set straight [expr {max($straight, $each_straight)}]
    set along [expr {max($along, $each_along)}]
  }
  puts $out [format "%-18s %9.1f %12.1f %12.1f" $name $slack [expr {$straight / double($dbu)}] \
               [expr {$along / double($dbu)}]]
}
close $out

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/place_paths.txt
report_checks -path_delay min -group_path_count 5 > $reports/place_hold.txt
