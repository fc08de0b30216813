# Root buffer of the register tree: the one cell on the clock pin's net that is not a macro branch
proc clock_root_buffer {block} {
  set roots {}
  foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {![string match macro_clock_* [[$iterm getInst] getName]]} {
      lappend roots [$iterm getInst]
    }
  }
  if {[llength $roots] != 1} {
    error "expected one root buffer on the clock pin's net, found [llength $roots]"
  }
  lindex $roots 0
}
