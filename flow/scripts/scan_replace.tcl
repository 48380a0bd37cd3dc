# scan_replace fails on this platform, and swapMaster refuses a master with more pins, so each
# flop is rebuilt as its scan twin under the same name. SI is stitched after global placement
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set flops {}
foreach inst [$block getInsts] {
  if { [regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [[$inst getMaster] getName] -> drive flavor] } {
    lappend flops [list $inst [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]]
  }
}
foreach entry $flops {
  lassign $entry flop master
  set name [$flop getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$flop findITerm $pin] getNet]
  }
  odb::dbInst_destroy $flop
  set scan_flop [odb::dbInst_create $block $master $name]
  foreach {pin net} $nets {
    if { $net ne "NULL" } {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
}
puts "scan: [llength $flops] flops rebuilt as SDFH"

foreach inst [$block getInsts] {
  if { [regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]] } {
    utl::error FLW 910 "scan: [$inst getName] is a [[$inst getMaster] getName] without a scan twin"
  }
}
