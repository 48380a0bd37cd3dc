set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr { [$core xMin] / double($dbu) }]
set core_y0 [expr { [$core yMin] / double($dbu) }]
set core_x1 [expr { [$core xMax] / double($dbu) }]
set core_y1 [expr { [$core yMax] / double($dbu) }]

# macro kinds by master, with m the index in the instance name (weight m = 2 * row + bank)
set kinds {
  fakeram7_128x64    weight
  fakeram7_256x34    vector
  fakeregfile_128x64 sum
}

# bands, each macro listed in placement order
# west: rows 2 to 4 stacked from the north, pins east
# north: rows 0 and 1 in facing pairs from the west band, then the vector pairs above the columns
# south: row 5 as a facing pair from the west band
# east: running sums of rows 0 to 5 stacked from the north, pins west
set bands {
  west         {weight 4 weight 5 weight 6 weight 7 weight 8 weight 9}
  north_weight {weight 0 weight 1 weight 2 weight 3}
  north_vector {vector 0 vector 1 vector 2 vector 3}
  south        {weight 10 weight 11}
  east         {sum 0 sum 1 sum 2}
}

# facing pairs share this channel, which holds the collars and the macro inputs' hold buffers
set channel 8.0

# find macros by master and index
array unset macro
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![dict exists $kinds $master] } {
    continue
  }
  if { ![regexp {\[([0-9]+)\\?\]} [$inst getName] -> index] } {
    utl::error FLW 901 "macros: no index in [$inst getName]"
  }
  set key "[dict get $kinds $master]_$index"
  if { [info exists macro($key)] } {
    utl::error FLW 902 "macros: $key is both [$macro($key) getName] and [$inst getName]"
  }
  set macro($key) $inst
}
dict for {band members} $bands {
  foreach {kind index} $members {
    if { ![info exists macro(${kind}_$index)] } {
      utl::error FLW 903 "macros: no $kind macro $index for the $band band"
    }
  }
}

proc macro_size { inst } {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { [$master getWidth] / double($dbu) }] [expr { [$master getHeight] / double($dbu) }]]
}

proc put_macro { inst x y orientation } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr { round($x * $dbu) / double($dbu) }]
  set y [expr { round($y * $dbu) / double($dbu) }]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# rows snap a macro's lower edge onto the row grid
set row 0.27
proc snap { value origin step } {
  return [expr { $origin + $step * floor(($value - $origin) / $step + 1e-6) }]
}

# west band
lassign [macro_size $macro(weight_4)] weight_width weight_height
set members [dict get $bands west]
set stack_height [expr { [llength $members] / 2 * $weight_height }]
set y [snap [expr { ($core_y0 + $core_y1 + $stack_height) / 2 }] $core_y0 $row]
foreach {kind index} $members {
  set y [expr { $y - $weight_height }]
  put_macro $macro(${kind}_$index) $core_x0 $y MY
}
set band_start [expr { $core_x0 + $weight_width + $channel }]

# facing pairs from x, pins toward the shared channel, backs abutting
proc put_pairs { keys x y } {
  upvar macro macro channel channel
  foreach {left_kind left_index right_kind right_index} $keys {
    set left $macro(${left_kind}_$left_index)
    set right $macro(${right_kind}_$right_index)
    set width [lindex [macro_size $left] 0]
    put_macro $left $x $y MY
    set x [expr { $x + $width + $channel }]
    put_macro $right $x $y R0
    set x [expr { $x + [lindex [macro_size $right] 0] }]
  }
  return $x
}

# north band
set y [snap [expr { $core_y1 - $weight_height }] $core_y0 $row]
set north_end [put_pairs [dict get $bands north_weight] $band_start $y]

lassign [macro_size $macro(vector_0)] vector_width vector_height
lassign [macro_size $macro(sum_0)] sum_width sum_height
set vector_span [expr { 4 * $vector_width + 2 * $channel }]
set east_limit [expr { $core_x1 - $sum_width - $channel }]
set x [expr { ($north_end + $channel + $east_limit - $vector_span) / 2 }]
set y [snap [expr { $core_y1 - $vector_height }] $core_y0 $row]
set vector_end [put_pairs [dict get $bands north_vector] $x $y]

# south band
set south_end [put_pairs [dict get $bands south] $band_start $core_y0]

# east band
set members [dict get $bands east]
set stack_height [expr { [llength $members] / 2 * $sum_height }]
set y [snap [expr { ($core_y0 + $core_y1 + $stack_height) / 2 }] $core_y0 $row]
foreach {kind index} $members {
  set y [expr { $y - $sum_height }]
  put_macro $macro(${kind}_$index) [expr { $core_x1 - $sum_width }] $y R0
}

# the bands must leave their channels open
if { $x < $north_end + $channel || $vector_end > $east_limit || $south_end > $east_limit } {
  utl::error FLW 904 [format "macros: bands do not fit a core of %.1f x %.1f um" \
    [expr { $core_x1 - $core_x0 }] [expr { $core_y1 - $core_y0 }]]
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM" } {
    utl::error FLW 905 "macros: [$inst getName] has no place in the band table"
  }
}
