# Scan flops in place of the plain ones
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Every DFFHQN has an SDFH of the same size and flavour, with QN too and SE and SI added. The
# database swaps masters only between cells with the same pins, so each flop is made anew under
# its old name.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([0-9]+)(_ASAP7_75t_[A-Z]+)$} [$master getName] -> size flavour]} {
    continue
  }
  set scan [$db findMaster SDFHx$size$flavour]
  if {$scan eq "NULL"} {
    error "no scan flop for [$inst getName] ([$master getName])"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan flops: $swapped swapped"

# Anything else that holds state would be left off the chains.
foreach cell [all_registers -cells] {
  set master [[$block findInst [get_full_name $cell]] getMaster]
  if {![$master isBlock] && ![string match SDFH* [$master getName]]} {
    error "[get_full_name $cell] is a [$master getName], which has no scan twin"
  }
}

# The clock gates must open on scan_en, which the RTL wires to their SE pins.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    if {[[$inst findITerm SE] getNet] ne $scan_enable} {
      error "clock gate [$inst getName] has its SE off scan_en"
    }
  }
}
