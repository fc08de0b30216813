# Scan enable tree
set block [ord::get_db_block]
set db [ord::get_db]
set port [$block findBTerm scan_en]
set trunk [$port getNet]

# The repair inside timing-driven placement buffers scan_en, which the constraints hold
# constant, as a chain some 16 buffers deep. That chain is taken out and a tree built in its place.
set found 1
while {$found} {
  set found 0
  foreach iterm [$trunk getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      foreach load [$out getITerms] {
        if {[$load isInputSignal]} {
          $load disconnect
          $load connect $trunk
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
      set found 1
    }
  }
}

# Groups of at most limit points {object x y}, split at the median across the longer side
proc split_points {points limit} {
  if {[llength $points] <= $limit} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_points [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_points [lrange $sorted $half end] $limit]]
}

# A buffer at the middle of its group, driving a new net that takes the group's pins. The net gets
# a name of its own, because a SPEF node name such as NET:12 reads as a pin where an instance has
# the net's name.
proc drive_group {block master name group} {
  set xs [lmap point $group {lindex $point 1}]
  set ys [lmap point $group {lindex $point 2}]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm Y] connect $net
  foreach point $group {
    set iterm [lindex $point 0]
    $iterm disconnect
    $iterm connect $net
  }
  return [list [$buffer findITerm A] $x $y]
}

set loads {}
foreach iterm [$trunk getITerms] {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  lappend loads [list $iterm [expr {int($x)}] [expr {int($y)}]]
}

# Leaves of at most 32 loads, branches of at most 16 leaves, and a root by the pin
set leaves {}
set index 0
foreach group [split_points $loads 32] {
  lappend leaves [drive_group $block [$db findMaster BUFx4f_ASAP7_75t_L] scan_en_leaf_$index $group]
  incr index
}
set branches {}
set index 0
foreach group [split_points $leaves 16] {
  lappend branches [drive_group $block [$db findMaster BUFx8_ASAP7_75t_L] scan_en_branch_$index $group]
  incr index
}

lassign [$port getFirstPinLocation] found x y
drive_group $block [$db findMaster BUFx12f_ASAP7_75t_L] scan_en_root [list {*}$branches]
set root [$block findInst scan_en_root]
$root setLocation $x $y
[$root findITerm A] connect $trunk
puts "Scan enable: [llength $loads] loads, [llength $leaves] leaves, [llength $branches] branches"
