global macro_clock_gates
set block [ord::get_db_block]
set clock_port_net [[$block findBTerm clk] getNet]

# true when the net is reached from the clk port through buffers and inverters alone
proc on_core_tree { net root } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    if { $net eq $root } {
      return 1
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![regexp {^(BUF|INV|CLKBUF)} [[[$driver getInst] getMaster] getName]] } {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# leaf buffers of the core tree: each drives flop clock pins
array unset leaf
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if { $driver ne "NULL" } {
      set leaf([[$driver getInst] getName]) [$driver getInst]
    }
  }
}
set leaves {}
foreach {name inst} [array get leaf] {
  set input [[$inst findITerm A] getNet]
  if { $input ne "NULL" && [on_core_tree $input $clock_port_net] } {
    lappend leaves $inst
  }
}

# each macro gate takes the input net of its nearest leaf buffer, so that the gate stands in
# for the leaf buffer and the macro is clocked with the flops around it
foreach gate $macro_clock_gates {
  lassign [$gate getLocation] gate_x gate_y
  set nearest {}
  set best 0
  foreach buffer $leaves {
    lassign [$buffer getLocation] x y
    set distance [expr { abs($x - $gate_x) + abs($y - $gate_y) }]
    if { $nearest eq {} || $distance < $best } {
      set nearest $buffer
      set best $distance
    }
  }
  [$gate findITerm CLK] connect [[$nearest findITerm A] getNet]
}
puts "clock: [llength $macro_clock_gates] macro clock gates hung on [llength $leaves] leaf buffers"

# port budgets count from the built tree
set ::clock_tree_built 1
source $::env(TILE_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# supply pins of the tree and repair buffers
global_connect
