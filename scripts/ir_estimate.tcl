# Static IR drop estimate of a placed or routed database, fed over its M9 supply pins as sign-off feeds
# it, with the cell powers of a sign-off run. PDN, if set, names a grid script that replaces the grid.

foreach name {ODB POWER OUTPUT} {
  if {![info exists ::env($name)]} {
    error "ir_estimate: $name is not set"
  }
}
read_db $::env(ODB)
set block [ord::get_db_block]

# Cells added after the floorplan are joined to the rails only at the final stage.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set tech [[ord::get_db] getTech]

# Sheet and cut resistances of sign-off's IR check, in ohm, since the platform gives M8 and M9 none
set resistances {
  M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
  M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401
}
foreach {name ohm} $resistances {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    error "ir_estimate: no layer $name"
  }
  $layer setResistance $ohm
}

# Trial grid
if {[info exists ::env(PDN)] && $::env(PDN) ne ""} {
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      odb::dbSWire_destroy $swire
    }
    # pdngen keeps clear of the old supply pins
    foreach pin [[$block findBTerm $name] getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
  pdngen -reset
  source $::env(PDN)
  pdngen
  source [file join [file dirname [info script]] .. flow supply_pins.tcl]
}

# Cell powers: each instance's total from sign-off's power/instances.tsv, and the macro power of the
# specification on top of each macro's own
set macro_watts [expr {[info exists ::env(MACRO_MW)] ? $::env(MACRO_MW) / 1000.0 : 0.003}]
set file [open $::env(POWER)]
set header [split [gets $file] \t]
set name_column [lsearch $header instance]
set power_column [lsearch $header total_w]
if {$name_column < 0 || $power_column < 0} {
  error "ir_estimate: $::env(POWER) has no instance and total_w columns"
}
set total 0.0
set found 0
set missing 0
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  set name [lindex $fields $name_column]
  set watts [lindex $fields $power_column]
  if {![string is double -strict $watts]} {
    error "ir_estimate: unreadable power line: $line"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr missing
    continue
  }
  if {[[$inst getMaster] isBlock]} {
    set watts [expr {$watts + $macro_watts}]
  }
  set_pdnsim_inst_power -inst $name -power $watts
  set total [expr {$total + $watts}]
  incr found
}
close $file
puts [format "ir_estimate: %d instances with %.1f mW, %d in the power file not in the database" \
        $found [expr {$total * 1000}] $missing]
if {$found == 0} {
  error "ir_estimate: no instance of $::env(POWER) is in the database"
}

# Both rails, fed over every shape of their top layer, which is the M9 pin
file mkdir $::env(OUTPUT)
set supply [expr {[info exists ::env(SUPPLY)] ? $::env(SUPPLY) : 0.70}]
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
foreach name {VDD VSS} {
  analyze_power_grid -net $name -source_type FULL -voltage_file $::env(OUTPUT)/$name.voltage.csv \
    -enable_em -em_outfile $::env(OUTPUT)/$name.current.csv
}
