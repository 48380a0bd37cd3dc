set failures 0
proc fail { item message } {
  global failures
  incr failures
  puts "check: FAIL $item: $message"
}

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CHECK_DESIGN)
set block [ord::get_db_block]

# constraints, read afresh so that a name that matches nothing is reported
set sdc $::env(CHECK_SDC)
if { [catch { tee -quiet -variable messages [list read_sdc $sdc] } error] } {
  fail sdc "[file tail $sdc] stops: $error"
  set messages {}
}
foreach line [split $messages "\n"] {
  if { [regexp {^\[(WARNING|ERROR)} $line] } {
    fail sdc "[file tail $sdc]: $line"
  }
}

# endpoints, clocks and loops
# test_mode is left free here, so the ring domain's registers see both clocks by design and the
# multiple-clock check (the third flag) is off. An input without an input delay, and an endpoint
# that only such an input reaches, pass if an exception bounds their paths, as for the resets
foreach error [sta::check_timing_cmd 1 1 0 1 1 1 1] {
  set message [lindex $error 0]
  set objects [lrange $error 1 end]
  if { [string match "*missing set_input_delay*" $message] } {
    set objects [lmap port $objects {
      if { [llength [find_timing_paths -from [get_ports $port]]] } {
        continue
      }
      set port
    }]
  } elseif { [string match "*unconstrained endpoints*" $message] } {
    set objects [lmap pin $objects {
      if { [string match */* $pin] } {
        set endpoint [get_pins $pin]
      } else {
        set endpoint [get_ports $pin]
      }
      if { [llength [find_timing_paths -to $endpoint]] } {
        continue
      }
      set pin
    }]
  }
  if { [llength $objects] || [llength $error] == 1 } {
    fail constrained "$message [lrange $objects 0 4]"
  }
}

# macros: fixed, on the manufacturing grid, inside the core and apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    fail macro "$name is [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] % $grid || [$box yMin] % $grid } {
    fail macro "$name lies off the manufacturing grid"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail macro "$name reaches beyond the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
         [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      fail macro "$name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if { [catch { check_placement } error] } {
  fail placement $error
}

# supplies: every supply pin on its net, and both nets whole
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      incr unconnected
      if { $unconnected <= 5 } {
        fail supply "[$inst getName]/[[$iterm getMTerm] getName] is on no net"
      }
    }
  }
}
if { $unconnected > 5 } {
  fail supply "[expr { $unconnected - 5 }] more supply pins are on no net"
}
foreach net {VDD VSS} {
  if { [catch { tee -quiet -variable messages [list check_power_grid -net $net] } error] } {
    fail supply "$net: $error"
    continue
  }
  foreach line [split $messages "\n"] {
    if { [regexp {^\[(WARNING|ERROR)} $line] } {
      fail supply "$net: $line"
    }
  }
}

puts "check: [expr { $failures ? "FAIL $failures items" : "PASS" }]"
exit [expr { $failures > 0 }]
