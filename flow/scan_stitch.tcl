# Scan chains

# The chains are stitched by location, so the cells are spread once without timing first.
global_placement -density [place_density_with_lb_addon]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains 16
set band [expr {2.0 * $dbu}]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
                              [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]

# Order of a half slab, in bands of 2 um, each band walked the other way from the last
proc serpentine {flops band upward} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {int(floor($y / $band))}]
    if {!$upward} {
      set row [expr {-$row}]
    }
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Net on an output, made if the pin has none
proc output_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Chain k runs through the k-th of 16 slabs of equal count from west to east, up the slab's west
# half and down its east half, so that both ends lie by its pins in a south channel mouth.
set order [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $order "# Scan chains, with their flops in shift order from scan_in to scan_out. Every scan flop"
puts $order "# inverts, and a chain of odd length ends in an inverter, so a bit shifted in leaves every"
puts $order "# chain unchanged after as many cycles as the chain is long."
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$count / $chains + ($chain < $count % $chains)}]
  set slab [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length
  set half [expr {$length / 2}]
  set west [lrange $slab 0 [expr {$half - 1}]]
  set east [lrange $slab $half end]
  set path [concat [serpentine $west $band 1] [serpentine $east $band 0]]

  set port [$block findBTerm scan_in\[$chain\]]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in\[$chain\]]
    $port connect $net
  }
  foreach inst $path {
    [$inst findITerm SI] connect $net
    set net [output_net $block [$inst findITerm QN] [$inst getName]_QN]
  }

  # Every scan flop inverts, so a chain of odd length ends in an inverter. The bit shifted in then
  # leaves every chain unchanged.
  if {$length % 2} {
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_L] \
                    scan_out_inverter_$chain]
    set last [[lindex $path end] getBBox]
    $inverter setLocation [$last xMin] [$last yMin]
    $inverter setPlacementStatus PLACED
    [$inverter findITerm A] connect $net
    set net [odb::dbNet_create $block scan_out_inverted_$chain]
    [$inverter findITerm Y] connect $net
  }

  # The RTL ties scan_out low until the chains are stitched. The tie cell goes with its net.
  set port [$block findBTerm scan_out\[$chain\]]
  set tied [$port getNet]
  $port disconnect
  $port connect $net
  if {$tied ne "NULL"} {
    foreach iterm [$tied getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    if {[$tied getITermCount] == 0 && [$tied getBTermCount] == 0} {
      odb::dbNet_destroy $tied
    }
  }

  puts $order "chain $chain length $length scan_in\[$chain\] scan_out\[$chain\]"
  foreach inst $path {
    puts $order "  [$inst getName]"
  }
}
close $order
puts "Scan chains: $count flops in $chains chains"
