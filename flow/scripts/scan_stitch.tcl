set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(TILE_SCAN_CHAINS)
lassign $::env(TILE_SCAN_BUFFER) buffer_name buffer_in buffer_out
set buffer_master [$db findMaster $buffer_name]

# scan flops by location
set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]

# a chain must not end on a synchronizer's first stage, where its output would feed the port
proc chain_may_end { inst } {
  return [expr { ![string match *stage1* [$inst getName]] }]
}

proc new_buffer { name location } {
  upvar buffer_master buffer_master
  set inst [odb::dbInst_create [ord::get_db_block] $buffer_master $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

# one strip of equal flop count a chain, west to east. Each chain climbs the west half of its
# strip from the south and comes back down the east half, so both ends lie near the south pins
set start 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set end [expr { ($chain + 1) * $total / $chain_count }]
  set strip [lrange $flops $start [expr { $end - 1 }]]
  set start $end
  set half [expr { [llength $strip] / 2 }]
  set order [concat \
    [lsort -integer -index 2 [lrange $strip 0 [expr { $half - 1 }]]] \
    [lsort -integer -decreasing -index 2 [lrange $strip $half end]]]
  set order [lmap entry $order { lindex $entry 0 }]
  for { set last [expr { [llength $order] - 1 }] } { ![chain_may_end [lindex $order $last]] } { incr last -1 } {}
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  # scan_in port through a buffer to the first SI
  set port [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$port getNet]
  if { $port_net eq "NULL" } {
    set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $port_net
  }
  set first [lindex $order 0]
  set buffer [new_buffer "scan_in_buffer_$chain" [$first getLocation]]
  [$buffer findITerm $buffer_in] connect $port_net
  set net [odb::dbNet_create $block "scan_in_net_$chain"]
  [$buffer findITerm $buffer_out] connect $net
  [$first findITerm SI] connect $net

  # QN to the next SI
  set previous $first
  foreach inst [lrange $order 1 end] {
    set output [$previous findITerm QN]
    if { [$output getNet] eq "NULL" } {
      $output connect [odb::dbNet_create $block "[$previous getName]_scan"]
    }
    [$inst findITerm SI] connect [$output getNet]
    set previous $inst
  }

  # last QN through a buffer to scan_out, which loses its tie cell
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$port getNet]
  $port disconnect
  if { $old_net ne "NULL" && [llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] <= 1 } {
    foreach iterm [$old_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $old_net
  }
  set output [$previous findITerm QN]
  if { [$output getNet] eq "NULL" } {
    $output connect [odb::dbNet_create $block "[$previous getName]_scan"]
  }
  set buffer [new_buffer "scan_out_buffer_$chain" [$previous getLocation]]
  [$buffer findITerm $buffer_in] connect [$output getNet]
  set net [odb::dbNet_create $block "scan_out_net_$chain"]
  [$buffer findITerm $buffer_out] connect $net
  $port connect $net
  puts "scan: chain $chain has [llength $order] flops, from [[lindex $order 0] getName] to [$previous getName]"
}
