# Detailed route of the nets that the splice touched
# The router keeps every wire of the 1.0 route and routes the nets that have guides but no wires.
set results $::env(RESULTS_DIR)
read_db $results/eco_1_splice.odb

detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $results/eco_2_route_drc.rpt -verbose 1

set unrouted {}
set file [open $results/eco_nets.txt]
foreach name [split [string trim [read $file]] \n] {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
close $file
if {[llength $unrouted]} {
  error "[llength $unrouted] touched nets have no wires, the first [lindex $unrouted 0]"
}

write_db $results/eco_2_route.odb
