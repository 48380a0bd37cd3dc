proc input { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    utl::error FLW 930 "ir: $name is not set"
  }
  if { ![file readable $::env($name)] } {
    utl::error FLW 931 "ir: $name $::env($name) is not readable"
  }
  return $::env($name)
}

# libraries at the slow corner, where the drop is judged
set platform [input PLATFORM_DIR]
set libs [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_*VT_SS_nldm_*.lib*]
if { [llength $libs] != 15 } {
  utl::error FLW 932 "ir: [llength $libs] slow cell libraries found, 15 expected"
}
foreach lib $libs {
  read_liberty $lib
}

# the supply must be the slow corner's, before the macros' typical views are read
set supply $::env(IR_SUPPLY)
set libraries [sta::liberty_library_iterator]
while { [$libraries has_next] } {
  set library [$libraries next]
  set volts [[$library default_operating_conditions] voltage]
  if { abs($volts - $supply) > 1e-3 } {
    utl::error FLW 941 [format "ir: supply %s V, but %s is at %.2f V" $supply [$library name] $volts]
  }
}

read_db [input IR_DB]
set block [ord::get_db_block]
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if { [$cell isBlock] } {
      read_liberty [file join $platform lib NLDM [$cell getName].lib]
    }
  }
}

# resistances of the flow's own drop analysis
source $platform/setRC.tcl
source [file join [file dirname [info script]] final_pre.tcl]
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# a tab-separated table of total_w by the named column
proc read_power_table { path key error_id } {
  set stream [open $path]
  set header [split [gets $stream] \t]
  set key_column [lsearch -exact $header $key]
  set power_column [lsearch -exact $header total_w]
  if { $key_column < 0 || $power_column < 0 } {
    utl::error FLW $error_id "ir: $path has no $key and total_w columns"
  }
  set table {}
  while { [gets $stream line] >= 0 } {
    set fields [split $line \t]
    dict set table [lindex $fields $key_column] [lindex $fields $power_column]
  }
  close $stream
  return $table
}

# instance power, from a table of the workload or from the default activity
set scene [sta::cmd_scene]
set table {}
if { [info exists ::env(IR_POWER)] && $::env(IR_POWER) ne "" } {
  set table [read_power_table [input IR_POWER] instance 933]
  puts "ir: instance power from $::env(IR_POWER), [dict size $table] rows"
} else {
  read_sdc [input IR_SDC]
  if { [info exists ::env(IR_SPEF)] && $::env(IR_SPEF) ne "" } {
    read_spef [input IR_SPEF]
  }
  puts "ir: instance power from the default activity"
}

# a BIST group clocks its macros in every cycle, at the power of their master under March C-
set bist_group ""
set bist_power {}
if { [info exists ::env(IR_BIST_GROUP)] && $::env(IR_BIST_GROUP) ne "" } {
  set bist_group $::env(IR_BIST_GROUP)
  if { $bist_group ni {0 1 2} } {
    utl::error FLW 936 "ir: BIST group $bist_group, 0, 1 or 2 expected"
  }
  set bist_power [read_power_table [input IR_BIST_POWER] master 937]
}

# every instance gets a power, since write_pg_spice stops on one without (map::at)
set powers [open power.tsv w]
set macro_table [open macros.tsv w]
set total 0.0
set macros 0
set tested 0
set missing 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if { $table ne "" } {
    if { [dict exists $table $name] } {
      set power [dict get $table $name]
    } else {
      set power 0.0
      if { [$inst getITerms] ne "" && ![[$inst getMaster] isFiller] } {
        incr missing
      }
    }
  } else {
    set power [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 3]
  }
  if { [[$inst getMaster] isBlock] } {
    set master [[$inst getMaster] getName]
    set group -
    if { $bist_group ne "" } {
      # weight bank 0 holds the even macros, bank 1 the odd ones, and the last group the rest
      if { [regexp {^gen_weight\[([0-9]+)\]\.} $name -> index] } {
        set group [expr { $index % 2 }]
      } elseif { [regexp {^gen_(vector|sum)\[[0-9]+\]\.} $name] } {
        set group 2
      } else {
        utl::error FLW 938 "ir: macro $name is in no BIST group"
      }
      if { $group == $bist_group } {
        if { ![dict exists $bist_power $master] } {
          utl::error FLW 939 "ir: no BIST power for $master"
        }
        set power [dict get $bist_power $master]
        incr tested
      }
    }
    set power [expr { $power + $::env(IR_MACRO_POWER) }]
    incr macros
    puts $macro_table "$name\t$master\t$group\t$power"
  }
  set power [expr { max($power, 1e-15) }]
  psm::set_inst_power $inst $scene $power
  puts $powers "$name\t$power"
  set total [expr { $total + $power }]
}
close $powers
close $macro_table
puts [format "ir: %.2f mW over [llength [$block getInsts]] instances, $macros macros at +%.2f mW, $missing without a row" \
  [expr { $total * 1e3 }] [expr { $::env(IR_MACRO_POWER) * 1e3 }]]
if { $bist_group ne "" } {
  if { $tested == 0 } {
    utl::error FLW 940 "ir: BIST group $bist_group has no macro"
  }
  puts "ir: BIST group $bist_group, $tested macros at their March C- power"
}

# each rail is fed over its own M9 pins
foreach net {VDD VSS} {
  set pins 0
  foreach term [[$block findNet $net] getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if { [[$box getTechLayer] getName] ne "M9" } {
          utl::error FLW 934 "ir: $net pin on [[$box getTechLayer] getName], M9 expected"
        }
        incr pins
      }
    }
  }
  if { $pins == 0 } {
    utl::error FLW 935 "ir: $net has no pins"
  }
  puts "ir: $net fed over $pins M9 pins"
  analyze_power_grid -net $net -voltage_file $net.voltage.csv -enable_em -em_outfile $net.current.csv
  write_pg_spice -net $net $net.sp
}
