source $::env(SCRIPTS_DIR)/load.tcl

set script_dir [file dirname [file normalize [info script]]]
set eco_dir $::env(OBJECTS_DIR)/functional_eco
file delete -force $eco_dir
file mkdir $eco_dir

# nets whose pins lost their access in an earlier start (DRT-1231)
set reroute_file $::env(RESULTS_DIR)/functional_eco_reroute.txt
set reroute {}
if { [file exists $reroute_file] } {
  set stream [open $reroute_file]
  set reroute [split [string trim [read $stream]] \n]
  close $stream
  puts "eco: routed again for access: $reroute"
}

# minutes since the start, for the log
set started [clock seconds]
proc note_time { step } {
  puts [format "eco: %s after %.1f minutes" $step [expr { ([clock seconds] - $::started) / 60.0 }]]
}

# frozen database, both corners
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
source $::env(TILE_SDC)

set db [ord::get_db]
set block [ord::get_db_block]

proc pin_names { net } {
  lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
}

proc center { inst } {
  set box [$inst getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

proc mean { points } {
  set count [llength $points]
  list [expr { round([::tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double($count)) }] \
    [expr { round([::tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double($count)) }]
}

proc nearest { location insts } {
  set best NULL
  set best_distance inf
  foreach inst $insts {
    lassign [center $inst] x y
    set distance [expr { abs($x - [lindex $location 0]) + abs($y - [lindex $location 1]) }]
    if { $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

proc is_fill { inst } {
  expr { [[$inst getMaster] getName] in $::env(FILL_CELLS) }
}

# every cell but fill with its master and place, every signal net with its pins
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![is_fill $inst] } {
      dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
  }
  return $places
}

proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { ![$net isSpecial] } {
      dict set pins [$net getName] [pin_names $net]
    }
  }
  return $pins
}

set frozen_places [cell_places]
set frozen_pins [net_pins]

# registers by RTL name, without the suffix that synthesis gives a flop
set registers [dict create]
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    dict set registers [regsub {\$_[A-Z0-9_]+_$} [string map {\\ {}} [$inst getName]] {}] $inst
  }
}

proc register { name } {
  if { ![dict exists $::registers $name] } {
    error "eco: no register $name in the frozen database"
  }
  dict get $::registers $name
}

# a register that synthesis may have named after the port that it drives
proc register_named { names } {
  foreach name $names {
    if { [dict exists $::registers $name] } {
      puts "eco: [lindex $names 0] is $name"
      return [dict get $::registers $name]
    }
  }
  error "eco: no register [join $names { or }] in the frozen database"
}

proc pin_net { inst pin } {
  set net [[$inst findITerm $pin] getNet]
  if { $net eq "NULL" } {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

# clock of a flop above the tree's buffers: the port, a clock gate or the clock mux
array set root_of {}
proc clock_root { flop } {
  set leaf [pin_net $flop CLK]
  if { ![info exists ::root_of($leaf)] } {
    set net $leaf
    while { 1 } {
      set driver NULL
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver [$iterm getInst]
        }
      }
      if { $driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]] } {
        break
      }
      set net [pin_net $driver A]
    }
    set ::root_of($leaf) $net
  }
  return $::root_of($leaf)
}

# patch ports on frozen nets. Registers give only QN, so the patch takes them inverted, and the
# reply register's low byte takes its D input back through the patch
set running_valid [register u_core.u_block_sequencer.running_valid]
set port_nets [dict create \
  running_valid_n [pin_net $running_valid QN] \
  running_valid_next [pin_net $running_valid D] \
  armed_n [pin_net [register u_ring_node.armed] QN] \
  in_valid_n [pin_net [register u_ring_node.in_valid] QN] \
  is_response_n [pin_net [register u_ring_node.is_response] QN] \
  is_write_n [pin_net [register u_ring_node.is_write] QN]]
for { set bit 0 } { $bit < 3 } { incr bit } {
  dict set port_nets byte_count_n\[$bit\] [pin_net [register u_ring_node.byte_count\[$bit\]] QN]
}
set rewired [dict create]
for { set bit 0 } { $bit < 8 } { incr bit } {
  dict set port_nets hop_count_n\[$bit\] [pin_net [register u_ring_node.hop_count\[$bit\]] QN]
  dict set port_nets address_n\[$bit\] [pin_net [register u_ring_node.address\[$bit\]] QN]
  set reply_register [register u_ring_node.out_data\[[expr { 24 + $bit }]\]]
  dict set port_nets reply_low\[$bit\] [pin_net $reply_register D]
  dict set rewired reply_low_next\[$bit\] $reply_register
}

# the framer's mend: framer_active takes its D input back through the patch, which clears it
# when the pending job's last beat is framed in the cycle of its promotion
set framer_active [register u_core.u_vector_scratchpad.framer_active]
set framer_on_pending [register_named {u_core.u_vector_scratchpad.framer_on_pending
  u_core.u_vector_scratchpad.block_formed_pending}]
dict set port_nets pending_valid_n [pin_net [register u_core.u_block_sequencer.pending_valid] QN]
dict set port_nets framer_on_pending_n [pin_net $framer_on_pending QN]
dict set port_nets beat_valid_n [pin_net [register u_core.u_vector_scratchpad.read_valid\[2\]] QN]
dict set port_nets beat_last_n [pin_net [register u_core.u_vector_scratchpad.read_last\[2\]] QN]
dict set port_nets framer_active_next [pin_net $framer_active D]
dict set rewired framer_active_mended $framer_active
puts "eco: [$framer_active getName]/D was on [[pin_net $framer_active D] getName]"

# anchors: the count at the running slot, the ring side at the status synchronizers
set counter_anchor [center $running_valid]
set status_stages [dict values [dict filter $registers key u_ring_bridge.gen_status_sync*stage1]]
if { [llength $status_stages] == 0 } {
  error "eco: no status synchronizer found"
}
set ring_anchor [mean [lmap inst $status_stages { center $inst }]]
puts "eco: counter at $counter_anchor, ring side at $ring_anchor (dbu)"

# the counter's clear: the branch of the core reset tree nearest the counter that carries the
# reset uninverted. The register gives QN, so the walk starts inverted
set core_reset NULL
set best_distance inf
set queue [list [pin_net [register core_rst_n] QN] 1]
while { [llength $queue] } {
  set queue [lassign $queue net inverted]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName] -> kind] } {
      continue
    }
    set output [pin_net $inst Y]
    set output_inverted [expr { $kind eq "INV" ? !$inverted : $inverted }]
    lappend queue $output $output_inverted
    lassign [center $inst] x y
    set distance [expr { abs($x - [lindex $counter_anchor 0]) + abs($y - [lindex $counter_anchor 1]) }]
    if { !$output_inverted && $distance < $best_distance } {
      set core_reset $output
      set best_distance $distance
    }
  }
}
if { $core_reset eq "NULL" } {
  error "eco: no uninverted branch of the core reset"
}
dict set port_nets core_rst_n $core_reset
puts "eco: the counter's clear is [$core_reset getName]"

remove_fillers
global_route -start_incremental

# names in the frozen hierarchy: the patch's instances of the copy's modules go where the copy
# puts them, its own gates and nets take a prefix
proc database_name { name } {
  set name [string trimleft $name \\]
  foreach {patch design} {
    u_job_counter. u_core.u_block_sequencer.u_job_counter.
    u_job_count_sync. u_ring_bridge.u_job_count_sync.
  } {
    if { [string first $patch $name] == 0 } {
      set name $design[string range $name [string length $patch] end]
      return [string map {[ \\[ ] \\]} $name]
    }
  }
  string map {[ \\[ ] \\]} jobs_done_[string trim $name _]
}

# new cells from the patch netlist, flops as their scan twins
set stream [open $::env(ECO_PATCH_NETLIST)]
set netlist [read $stream]
close $stream
if { [regexp {\massign\M|'b} $netlist] } {
  error "eco: the patch netlist joins nets by assign or ties a constant, which this script does not read"
}
set new_cells {}
set new_flops {}
foreach {- master_name name connections} [regexp -all -inline \
    {\n\s*(\w+_ASAP7_75t_\w+)\s+(\\\S+|\S+)\s*\(([^;]*)\);} $netlist] {
  regsub {^DFFHQNx([0-9])_} $master_name {SDFHx\1_} master_name
  set master [$db findMaster $master_name]
  if { $master eq "NULL" } {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master [database_name $name]]
  if { $inst eq "NULL" } {
    error "eco: [database_name $name] exists already"
  }
  lappend new_cells $inst
  if { [string match SDFH* $master_name] } {
    lappend new_flops $inst
  }
  foreach {- pin net_name} [regexp -all -inline {\.(\w+)\(\s*(\\\S+|[^\s\)]+)\s*\)} $connections] {
    set net_name [string trimleft $net_name \\]
    if { $net_name in {clk ring_clk} } {
      continue
    }
    if { [dict exists $port_nets $net_name] } {
      set net [dict get $port_nets $net_name]
    } else {
      set net [$block findNet [database_name $net_name]]
      if { $net eq "NULL" } {
        set net [odb::dbNet_create $block [database_name $net_name]]
        if { [dict exists $rewired $net_name] } {
          set flop [dict get $rewired $net_name]
          [$flop findITerm D] disconnect
          [$flop findITerm D] connect $net
          dict unset rewired $net_name
        }
      }
    }
    [$inst findITerm $pin] connect $net
  }
}
puts "eco: [llength $new_cells] cells from the patch, [llength $new_flops] of them flops"
if { [dict size $rewired] } {
  error "eco: the patch drives no [join [dict keys $rewired] {, }]"
}

# targets: flops at their anchors, gates at the mean of their neighbours, a few passes so that
# gates between new cells settle too. On a frozen net a gate's input counts only the driver,
# since such nets can reach far
array unset position
foreach inst $new_cells {
  set position($inst) [expr { [string match u_core.* [$inst getName]] ? $counter_anchor : $ring_anchor }]
}
proc settle_gates {} {
  global new_cells new_flops frozen_pins position
  for { set pass 0 } { $pass < 20 } { incr pass } {
    foreach inst $new_cells {
      if { $inst in $new_flops || [$inst getPlacementStatus] ne "NONE" } {
        continue
      }
      set points {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net eq "NULL" || [$net isSpecial] } {
          continue
        }
        set driver_only [expr { [$iterm isInputSignal] && [dict exists $frozen_pins [$net getName]] }]
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if { $neighbour eq $inst || ($driver_only && ![$other isOutputSignal]) } {
            continue
          }
          lappend points [expr { [info exists position($neighbour)] && [$neighbour getPlacementStatus] eq "NONE"
                                 ? $position($neighbour) : [center $neighbour] }]
        }
      }
      if { [llength $points] } {
        set position($inst) [mean $points]
      }
    }
  }
}
settle_gates

# free runs of sites in each row segment, with every cell but fill and every hard blockage in
# place, and the cell area and row area of each bin of 8 by 8 row heights
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set row_base [tcl::mathfunc::min {*}[lmap row [$block getRows] { [$row getBBox] yMin }]]
set column_base [tcl::mathfunc::min {*}[lmap row [$block getRows] { [$row getBBox] xMin }]]
set bin_size [expr { 8 * $row_height }]
array unset segments
array unset row_segments
foreach row [$block getRows] {
  set box [$row getBBox]
  set index [llength [array names segments]]
  set segments($index) [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
  lappend row_segments([expr { ([$box yMin] - $row_base) / $row_height }]) $index
}

array unset taken
proc take { xlo ylo xhi yhi } {
  global row_base row_height row_segments segments taken
  set first [expr { max(0, ($ylo - $row_base) / $row_height) }]
  set last [expr { ($yhi - $row_base + $row_height - 1) / $row_height - 1 }]
  for { set row $first } { $row <= $last } { incr row } {
    if { ![info exists row_segments($row)] } {
      continue
    }
    foreach index $row_segments($row) {
      lassign $segments($index) - x0 x1
      if { $xhi > $x0 && $xlo < $x1 } {
        lappend taken($index) [list [expr { max($xlo, $x0) }] [expr { min($xhi, $x1) }]]
      }
    }
  }
}
foreach inst [$block getInsts] {
  if { [is_fill $inst] || [$inst getPlacementStatus] eq "NONE" } {
    continue
  }
  set box [$inst getBBox]
  take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    set box [$blockage getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

array unset free_runs
array unset bin_area
array unset bin_used
proc add_to_bins { name xlo xhi y } {
  global bin_size column_base row_base row_height
  upvar #0 $name bins
  set row [expr { ($y - $row_base) / $bin_size }]
  for { set column [expr { ($xlo - $column_base) / $bin_size }] } { $column * $bin_size + $column_base < $xhi } { incr column } {
    set left [expr { max($xlo, $column * $bin_size + $column_base) }]
    set right [expr { min($xhi, ($column + 1) * $bin_size + $column_base) }]
    set key $column,$row
    set bins($key) [expr { ([info exists bins($key)] ? $bins($key) : 0) + double($right - $left) * $row_height }]
  }
}
foreach index [array names segments] {
  lassign $segments($index) y x0 x1
  add_to_bins bin_area $x0 $x1 $y
  set cursor $x0
  set free_runs($index) {}
  if { ![info exists taken($index)] } {
    set taken($index) {}
  }
  foreach interval [lsort -integer -index 0 $taken($index)] {
    lassign $interval xlo xhi
    add_to_bins bin_used $xlo $xhi $y
    if { $xlo > $cursor } {
      lappend free_runs($index) [list $cursor $xlo]
    }
    set cursor [expr { max($cursor, $xhi) }]
  }
  if { $x1 > $cursor } {
    lappend free_runs($index) [list $cursor $x1]
  }
  set free_runs($index) [lmap run $free_runs($index) {
    lassign $run xlo xhi
    list [expr { $x0 + ($xlo - $x0 + $site_width - 1) / $site_width * $site_width }] \
      [expr { $x0 + ($xhi - $x0) / $site_width * $site_width }]
  }]
}

# each new cell, flops first, goes into the free run nearest its target that leaves it two free
# sites on either side, in a bin whose cells then cover at most 70% of its rows. Packed into the
# nearest free sites, as in run 26, the patch formed one dense cluster, and its detailed route
# took two iterations of 35 and 45 minutes
set padding [expr { 2 * $site_width }]
set density_limit 0.70
proc place_new { inst } {
  global position row_base row_height row_segments segments free_runs bin_area bin_used bin_size
  global column_base padding density_limit site_width
  lassign $position($inst) target_x target_y
  set width [[$inst getMaster] getWidth]
  set target_row [expr { ($target_y - $row_base) / $row_height }]
  set best {}
  set best_cost inf
  for { set reach 40 } { $reach <= 2000 && $best eq {} } { set reach [expr { 2 * $reach }] } {
    for { set row [expr { $target_row - $reach }] } { $row <= $target_row + $reach } { incr row } {
      if { ![info exists row_segments($row)] } {
        continue
      }
      foreach index $row_segments($row) {
        lassign $segments($index) y x0
        set rise [expr { abs($y + $row_height / 2 - $target_y) }]
        if { $rise >= $best_cost } {
          continue
        }
        set position_in_run 0
        foreach run $free_runs($index) {
          lassign $run xlo xhi
          set low [expr { $xlo + $padding }]
          set high [expr { $xhi - $padding - $width }]
          if { $high >= $low } {
            set x [expr { $x0 + round(double($target_x - $width / 2 - $x0) / $site_width) * $site_width }]
            set x [expr { min(max($x, $low), $high) }]
            set cost [expr { abs($x + $width / 2 - $target_x) + $rise }]
            set key [expr { ($x + $width / 2 - $column_base) / $bin_size }],[expr { ($y - $row_base) / $bin_size }]
            set used [expr { ([info exists bin_used($key)] ? $bin_used($key) : 0) + double($width) * $row_height }]
            if { $cost < $best_cost && $used <= $density_limit * $bin_area($key) } {
              set best [list $index $position_in_run $x $key $used]
              set best_cost $cost
            }
          }
          incr position_in_run
        }
      }
    }
  }
  if { $best eq {} } {
    error "eco: no free run for [$inst getName]"
  }
  lassign $best index position_in_run x key used
  lassign $segments($index) y - - orient
  lassign [lindex $free_runs($index) $position_in_run] xlo xhi
  set pieces {}
  if { $x - $padding > $xlo } {
    lappend pieces [list $xlo [expr { $x - $padding }]]
  }
  if { $xhi > $x + $width + $padding } {
    lappend pieces [list [expr { $x + $width + $padding }] $xhi]
  }
  set free_runs($index) [lreplace $free_runs($index) $position_in_run $position_in_run {*}$pieces]
  set bin_used($key) $used
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $best_cost
}

set distances [lmap flop $new_flops { place_new $flop }]
settle_gates
foreach inst $new_cells {
  if { $inst ni $new_flops } {
    lappend distances [place_new $inst]
  }
}
set bins [lsort -unique [lmap inst $new_cells {
  lassign [center $inst] x y
  string cat [expr { ($x - $column_base) / $bin_size }],[expr { ($y - $row_base) / $bin_size }]
}]]
puts [format "eco: %d new cells in %d bins of %.2f um, at most %.0f%% full, %.1f um from their targets on average, %.1f um at most" \
  [llength $new_cells] [llength $bins] [expr { double($bin_size) / [$block getDbUnitsPerMicron] }] \
  [expr { 100 * [tcl::mathfunc::max {*}[lmap key $bins { expr { $bin_used($key) / $bin_area($key) } }]] }] \
  [expr { double([::tcl::mathop::+ {*}$distances]) / [llength $distances] / [$block getDbUnitsPerMicron] }] \
  [expr { double([tcl::mathfunc::max {*}$distances]) / [$block getDbUnitsPerMicron] }]]

# legalization with every cell of the given set held, except a resized one, and the others
# padded as above
proc legalize { places } {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [dict exists $places $name] && [lindex [dict get $places $name] 0] eq [[$inst getMaster] getName]
         && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    } elseif { ![dict exists $::frozen_places $name] && ![is_fill $inst] } {
      dpl::set_padding_inst $inst 2 2
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
set placed [lmap inst $new_cells { list [$inst getLocation] [$inst getOrient] }]
legalize $frozen_places
set shifted 0
foreach inst $new_cells place $placed {
  if { [list [$inst getLocation] [$inst getOrient]] ne $place } {
    incr shifted
  }
}
puts "eco: legalization moved $shifted of them"
note_time "placement done"

# flops by clock root
set clock_roots [dict create \
  clk [clock_root $running_valid] \
  ring_clk [clock_root [lindex $status_stages 0]]]
set domain_flops [dict create clk {} ring_clk {}]
dict for {name inst} $registers {
  dict for {clock root} $clock_roots {
    if { [clock_root $inst] eq $root } {
      dict lappend domain_flops $clock $inst
    }
  }
}

# each new flop on the clock leaf of the nearest flop of its domain among the leaves that have
# taken fewer than four new flops, and on the scan enable branch of the nearest flop. Seventeen
# new sinks on one ring leaf delayed it by 19 ps at the fast corner, and hold into its old
# flops then failed
set leaf_added [dict create]
set all_flops [dict values $registers]
foreach flop $new_flops {
  set clock [expr { [string match u_core.* [$flop getName]] ? "clk" : "ring_clk" }]
  set open_flops {}
  foreach inst [dict get $domain_flops $clock] {
    set leaf [pin_net $inst CLK]
    if { ![dict exists $leaf_added $leaf] || [dict get $leaf_added $leaf] < 4 } {
      lappend open_flops $inst
    }
  }
  set leaf [pin_net [nearest [center $flop] $open_flops] CLK]
  dict incr leaf_added $leaf
  [$flop findITerm CLK] connect $leaf
  [$flop findITerm SE] connect [pin_net [nearest [center $flop] $all_flops] SE]
  dict set registers [regsub {\$_[A-Z0-9_]+_$} [string map {\\ {}} [$flop getName]] {}] $flop
  puts "eco: [$flop getName] on [[pin_net $flop CLK] getName]"
}

# flops of a chain from its scan_in port, through the chain's buffers
proc chain_flops { chain } {
  set flops {}
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  while { 1 } {
    set queue [list $net]
    set next NULL
    while { [llength $queue] && $next eq "NULL" } {
      set queue [lassign $queue net]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if { $pin eq "SI" } {
          set next $inst
          break
        }
        if { $pin eq "A" && [string match BUF* [[$inst getMaster] getName]] } {
          lappend queue [pin_net $inst Y]
        }
      }
    }
    if { $next eq "NULL" } {
      return $flops
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
    if { $net eq "NULL" } {
      return $flops
    }
  }
}

set chains {}
for { set chain 0 } { $chain < $::env(TILE_SCAN_CHAINS) } { incr chain } {
  lappend chains [chain_flops $chain]
}
puts "eco: scan chains before: [lmap flops $chains { llength $flops }]"

# scan runs: the count, then the ring side two bits at a time, each synchronizer's first stage
# straight ahead of its second. A run has an even length, so its chain keeps its inversion
set runs [list [lmap bit {0 1 2 3 4 5 6 7} { register u_core.u_block_sequencer.u_job_counter.count\[$bit\] }]]
foreach pair {{0 1} {2 3} {4 5} {6 7}} {
  set run {}
  foreach bit $pair {
    foreach stage [list gen_bit_sync\[$bit\].u_bit_sync.stage1 gen_bit_sync\[$bit\].u_bit_sync.data_out \
                     previous_sample\[$bit\] held_count\[$bit\]] {
      lappend run [register u_ring_bridge.u_job_count_sync.$stage]
    }
  }
  lappend runs $run
}

# each run goes between the two flops on its own clock root nearest to it, never behind a
# synchronizer's first stage, in a chain with as few runs as offer such a pair and within 5% of
# the shortest. In capture mode the ring domain is clocked through the clock mux, later than
# clk, and a scan hop from a clk flop into a synchronizer's first stage missed hold by 5 ps there
set lengths [lmap flops $chains { llength $flops }]
set longest [tcl::mathfunc::max {*}$lengths]
foreach run $runs {
  set first [lindex $run 0]
  set root [clock_root $first]
  set limit [expr { 1.05 * [tcl::mathfunc::min {*}$lengths] }]
  for { set bound [expr { $longest + [llength $run] }] } { $bound <= $limit } { incr bound [llength $run] } {
    set candidates {}
    for { set chain 0 } { $chain < [llength $chains] } { incr chain } {
      if { [lindex $lengths $chain] + [llength $run] > $bound } {
        continue
      }
      set flops [lindex $chains $chain]
      for { set index 1 } { $index < [llength $flops] } { incr index } {
        set before [lindex $flops $index-1]
        set after [lindex $flops $index]
        if { [clock_root $before] eq $root && [clock_root $after] eq $root
             && ![string match *stage1* [$before getName]] } {
          lappend candidates $after
          set chain_of($after) $chain
        }
      }
    }
    if { [llength $candidates] } {
      break
    }
  }
  set after [nearest [center $first] $candidates]
  if { $after eq "NULL" } {
    error "eco: no scan hop between two flops of [[lindex $run 0] getName]'s clock"
  }
  lset lengths $chain_of($after) [expr { [lindex $lengths $chain_of($after)] + [llength $run] }]

  set scan_net [pin_net $after SI]
  [$after findITerm SI] disconnect
  foreach flop $run {
    [$flop findITerm SI] connect $scan_net
    set scan_net [[$flop findITerm QN] getNet]
    if { $scan_net eq "NULL" } {
      set scan_net [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $scan_net
    }
  }
  [$after findITerm SI] connect $scan_net
  puts "eco: scan run of [llength $run] flops into chain $chain_of($after) ahead of [$after getName]"
}

set lengths {}
for { set chain 0 } { $chain < $::env(TILE_SCAN_CHAINS) } { incr chain } {
  set flops [chain_flops $chain]
  lappend lengths [llength $flops]
  if { [string match *stage1* [[lindex $flops end] getName]] } {
    error "eco: chain $chain ends on a synchronizer's first stage"
  }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "eco: scan chains after: $lengths"
puts [format "eco: longest chain %d, %.1f%% above the shortest (%d)" $longest \
  [expr { 100.0 * ($longest - $shortest) / $shortest }] $shortest]
if { [llength [join $chains]] + [llength $new_flops] != [::tcl::mathop::+ {*}$lengths] } {
  error "eco: the chains lost or gained flops other than the new ones"
}
if { $longest > 1.05 * $shortest } {
  error "eco: scan chains differ by more than 5%"
}
global_connect

# changes against the frozen database
proc count_changes {} {
  set added 0
  set moved 0
  set resized 0
  set present [cell_places]
  dict for {name place} $present {
    if { ![dict exists $::frozen_places $name] } {
      incr added
      continue
    }
    lassign [dict get $::frozen_places $name] master location orient
    if { $master ne [lindex $place 0] } {
      incr resized
    }
    if { $location ne [lindex $place 1] || $orient ne [lindex $place 2] } {
      incr moved
    }
  }
  set removed 0
  foreach name [dict keys $::frozen_places] {
    if { ![dict exists $present $name] } {
      incr removed
    }
  }
  list $added $moved $resized $removed
}

# sessions of their own, NUM_CORES at a time
proc run_sessions { jobs } {
  set running {}
  foreach job $jobs {
    lassign $job name script settings
    foreach {variable value} $settings {
      set ::env($variable) $value
    }
    set command [list $::env(OPENROAD_EXE) -no_init -no_splash -threads 1 -exit $script]
    lappend running [list $name [open "|$command >& $::env(LOG_DIR)/functional_eco_$name.log" w]]
    if { [llength $running] >= $::env(NUM_CORES) || $job eq [lindex $jobs end] } {
      foreach session $running {
        if { [catch { close [lindex $session 1] } message] } {
          puts "eco: session [lindex $session 0] failed: $message"
        }
      }
      set running {}
    }
  }
}

# every mode at both corners with the ECO stage's own check, on parasitics extracted in a
# session of its own. A session without a complete result fails
proc check_modes { design label } {
  set spef $::eco_dir/$label.spef
  run_sessions [list [list ${label}_extract $::script_dir/eco_extract.tcl \
    [list ECO_EXTRACT_DESIGN $design ECO_EXTRACT_SPEF $spef]]]
  if { ![file exists $spef] } {
    error "eco: no parasitics extracted from $design"
  }
  set jobs {}
  foreach mode $::env(ECO_MODES) {
    foreach corner {slow fast} {
      lappend jobs [list ${label}_${mode}_${corner} $::script_dir/eco_check.tcl [list \
        ECO_CHECK_LIBS $::env([string toupper $corner]_LIB_FILES) ECO_CHECK_DESIGN $design \
        ECO_CHECK_SPEF $spef ECO_CHECK_SDC $::env(ECO_CONSTRAINTS)/$mode.sdc \
        ECO_CHECK_OUT $::eco_dir/${label}_${mode}_${corner}.txt]]
    }
  }
  run_sessions $jobs

  set failures 0
  foreach mode $::env(ECO_MODES) {
    foreach corner {slow fast} {
      set result $::eco_dir/${label}_${mode}_${corner}.txt
      if { ![file exists $result] } {
        puts "eco: FAIL $mode $corner: the check session left no result"
        incr failures
        continue
      }
      set stream [open $result]
      set lines [split [string trim [read $stream]] \n]
      close $stream
      if { [lindex $lines end] ne "end" } {
        puts "eco: FAIL $mode $corner: the result ends early"
        incr failures
        continue
      }
      array unset figure
      set paths {}
      foreach line [lrange $lines 0 end-1] {
        if { [regexp {^worst (max|min) (\S+)$} $line -> side slack] } {
          set figure($side) $slack
        } elseif { [regexp {^path (max|min) (\S+) (.+)$} $line -> side slack pin] } {
          lappend paths [list $side $slack $pin]
          if { $side eq "min" } {
            lappend ::hold_misses $pin
          }
        } elseif { [regexp {^(slew|capacitance|fanout) (\d+)$} $line -> kind count] } {
          set figure($kind) $count
        } else {
          puts "eco: FAIL $mode $corner: unparsed line '$line'"
          incr failures
        }
      }
      set missing {}
      foreach key {max min slew capacitance fanout} {
        if { ![info exists figure($key)] } {
          lappend missing $key
        }
      }
      if { [llength $missing] } {
        puts "eco: FAIL $mode $corner: no $missing figure"
        incr failures
        continue
      }
      set verdict pass
      if { $figure(max) < $::env(ECO_SETUP_SLACK) || $figure(min) < $::env(ECO_HOLD_SLACK)
           || $figure(slew) + $figure(capacitance) + $figure(fanout) > 0 } {
        set verdict FAIL
        incr failures
      }
      puts [format "eco: %s %s %s: setup %.1f ps, hold %.1f ps, slew %d, capacitance %d, fanout %d" \
        $verdict $mode $corner $figure(max) $figure(min) $figure(slew) $figure(capacitance) $figure(fanout)]
      foreach path $paths {
        lassign $path side slack pin
        puts [format "eco:   %s %.1f ps at %s" [expr { $side eq "max" ? "setup" : "hold" }] $slack $pin]
      }
    }
  }
  return $failures
}

# rounds: the first repairs with the changed nets estimated from placement and the rest as
# the frozen database was extracted, a later one on the parasitics extracted after routing
array unset rerouted
set hold_misses {}
set parasitics placement
set round_places $frozen_places
set round_pins $frozen_pins
for { set round 1 } { $round <= $::env(ECO_ROUNDS) } { incr round } {
  if { $round > 1 } {
    set round_places [cell_places]
    set round_pins [net_pins]
    remove_fillers
    global_route -start_incremental
  }

  # repair on the changed nets alone, both corners, in the flow's constraints (test_mode and
  # scan_en free). A frozen cell on a changed net stays open, since the resizer stops with
  # RSZ-3009 when the only load that it would buffer is held, and any resizing of one fails
  # the round below. A frozen endpoint that missed hold in an earlier round, behind a clock leaf
  # that took new sinks, has its data net opened too, so that the repair can delay it
  array unset changed
  array unset released
  foreach pin [lsort -unique $hold_misses] {
    regexp {^(.*)/([^/]+)$} $pin -> inst_name term
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    if { $inst ne "NULL" && [dict exists $frozen_places [$inst getName]] && [[$inst findITerm $term] getNet] ne "NULL" } {
      set released([[[$inst findITerm $term] getNet] getName]) 1
    }
  }
  if { [array size released] } {
    puts "eco: round $round: data nets open to the repair for hold: [lsort [array names released]]"
  }
  set held {}
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set name [$net getName]
    if { ![dict exists $frozen_pins $name] || [pin_names $net] ne [dict get $frozen_pins $name]
         || [info exists released($name)] } {
      set changed($name) 1
    } elseif { ![$net isDoNotTouch] } {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  foreach inst [$block getInsts] {
    if { ![dict exists $frozen_places [$inst getName]] || [$inst isDoNotTouch] } {
      continue
    }
    set on_changed_net 0
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] ne "NULL" && [info exists changed([[$iterm getNet] getName])] } {
        set on_changed_net 1
      }
    }
    if { !$on_changed_net } {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }

  # placement estimates alone read 25 ps more hold slack on a scan hop into a ring flop than
  # routing gave, most of it on the clock tree, so in the first round only the changed nets
  # are estimated and the rest keep their extracted parasitics
  if { $parasitics eq "placement" } {
    estimate_parasitics -placement
    set parasitics $eco_dir/frozen_unchanged.spef
    set in [open $::env(ECO_START_SPEF)]
    set out [open $parasitics w]
    array unset dropped
    set skipping 0
    while { [gets $in line] >= 0 } {
      if { $skipping } {
        set skipping [expr { $line ne "*END" }]
        continue
      }
      if { [regexp {^\*D_NET (\*\d+) } $line -> index] && [info exists dropped($index)] } {
        set skipping 1
        continue
      }
      if { [regexp {^(\*\d+) (\S+)$} $line -> index name] && [info exists changed($name)] } {
        set dropped($index) 1
      }
      puts $out $line
    }
    close $in
    close $out
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $parasitics
  }
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
  repair_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(FUNCTIONAL_ECO_HOLD_MARGIN) \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_vt_swap -skip_crit_vt_swap -verbose
  foreach object $held {
    $object setDoNotTouch 0
  }
  legalize $round_places

  # a net loses its wires when its pins changed or one of its cells moved or was resized
  set to_route 0
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set name [$net getName]
    set touched [expr { ![dict exists $round_pins $name] || [pin_names $net] ne [dict get $round_pins $name]
                        || $name in $reroute }]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![dict exists $round_places [$inst getName]] || [dict get $round_places [$inst getName]] ne
           [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] } {
        set touched 1
      }
    }
    if { $touched && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    if { [$net getWire] eq "NULL" } {
      set rerouted($name) 1
      incr to_route
    }
  }
  lassign [count_changes] added moved resized removed
  puts "eco: round $round: $added cells added, $moved moved, $resized resized, $removed removed, $to_route nets to route"
  if { $moved || $resized || $removed } {
    error "eco: a frozen cell was moved, resized or removed"
  }

  global_route -end_incremental
  note_time "round $round: global route done"

  # the router can stop on a pin of an untouched net whose access the new cells took away
  # (DRT-1231). That net joins the nets to route and the ECO starts again from the frozen
  # database, since a second route in one session left spacing errors in release 1.2
  set drc_report $::env(REPORTS_DIR)/functional_eco_drc.rpt
  utl::teeStringBegin
  set stopped [catch {
    detailed_route -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  } message]
  set output [utl::teeStringEnd]
  note_time "round $round: detailed route done"
  if { $stopped } {
    if { ![regexp {DRT-1231} $message] || ![regexp {Pin (\S+) does not have access point} $output -> pin] } {
      error "eco: detailed routing stopped: $message"
    }
    set iterm [$block findITerm $pin]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      error "eco: detailed routing stopped on $pin, which has no net: $message"
    }
    set stream [open $reroute_file a]
    puts $stream [[$iterm getNet] getName]
    close $stream
    error "eco: $pin has no access point; [[$iterm getNet] getName] joins the nets to route and the ECO starts again"
  }
  if { [file size $drc_report] > 0 } {
    error "eco: detailed routing left violations in $drc_report"
  }
  if { ![design_is_routed -verbose] } {
    error "eco: nets are left unrouted"
  }
  check_antennas -report_file $::env(REPORTS_DIR)/functional_eco_antennas.log

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose

  set design $eco_dir/round_$round.odb
  write_db $design
  set failures [check_modes $design round_$round]
  note_time "round $round: mode checks done"
  if { $failures == 0 } {
    break
  }
  set parasitics $eco_dir/round_$round.spef
  puts "eco: round $round leaves $failures checks failing"
}

lassign [count_changes] added moved resized removed
puts "eco: $added cells added, $moved moved, $resized resized, $removed removed, [array size rerouted] nets rerouted"
if { $failures } {
  error "eco: $failures checks still fail after $::env(ECO_ROUNDS) rounds; the last database is $design"
}
file copy -force $design $::env(RESULTS_DIR)/6_1_fill.odb.partial
file rename -force $::env(RESULTS_DIR)/6_1_fill.odb.partial $::env(RESULTS_DIR)/6_1_fill.odb
puts "eco: 6_1_fill.odb written in $round rounds"
