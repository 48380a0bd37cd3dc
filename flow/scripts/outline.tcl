# core from the scan-inserted cell area, unless the outline is frozen in DIE_AREA and CORE_AREA
if { ![env_var_exists_and_non_empty DIE_AREA] } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]

  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> drive flavor] } {
      set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    }
    set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
    if { [$master isBlock] } {
      set macro_area [expr { $macro_area + $area }]
    } else {
      set cell_area [expr { $cell_area + $area }]
    }
  }

  set site_width 0.054
  set row_height 0.270
  set margin $::env(TILE_CORE_MARGIN)
  set core_area [expr { ($cell_area + $macro_area) / ($::env(TILE_UTILIZATION) / 100.0) }]
  set height [expr { $row_height * round(sqrt($core_area / $::env(TILE_ASPECT)) / $row_height) }]
  set width [expr { $site_width * round($height * $::env(TILE_ASPECT) / $site_width) }]

  set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr { $margin + $width }] [expr { $margin + $height }]]
  set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr { 2 * $margin + $width }] [expr { 2 * $margin + $height }]]
  puts [format "outline: cells %.1f um2 with scan flops, macros %.1f um2, core %.2f x %.2f um" \
    $cell_area $macro_area $width $height]
}
