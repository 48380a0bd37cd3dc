global macro_clock_gates

# clock wires on M5, whose resistance is a third of the platform's default estimate
set_wire_rc -clock -layer M5

# the tree builder would put the macros on a tree of their own that runs early, so their clock
# gates are taken off the clock here and hung on the register tree once it is built
set block [ord::get_db_block]
set macro_clock_gates {}
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  foreach iterm [$gated getITerms] {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      lappend macro_clock_gates $inst
      [$inst findITerm CLK] disconnect
      break
    }
  }
}
puts "clock: [llength $macro_clock_gates] macro clock gates taken off the tree"
