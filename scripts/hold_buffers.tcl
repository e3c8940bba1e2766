# Hold buffers by cause
set database $::env(CHECK_DATABASE)
read_db $database
set block [ord::get_db_block]

# Follow each hold buffer's output through further hold buffers to the pins
# that it finally drives, and sort it by the first of them
proc final_sinks {inst} {
  set sinks {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[string match hold* [$load getName]]} {
      lappend sinks {*}[final_sinks $load]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

set counts {}
set total 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr total
  set sinks [final_sinks $inst]
  if {![llength $sinks]} {
    dict incr counts "no load"
    continue
  }
  set sink [lindex $sinks 0]
  set load [$sink getInst]
  set pin [[$sink getMTerm] getName]
  set master [[$load getMaster] getName]
  if {[[$load getMaster] isBlock]} {
    set cause "SRAM input"
  } elseif {[string match SDF* $master] && $pin eq "SI"} {
    set cause "scan input"
  } elseif {[string match SDF* $master] && $pin eq "D" && [regexp {header_s[0-9]+|hdr} [$load getName]]} {
    set cause "header pipeline D"
  } elseif {[string match SDF* $master] && $pin eq "D"} {
    set cause "other flop D"
  } elseif {[string match SDF* $master]} {
    set cause "flop $pin"
  } else {
    set cause "logic input"
  }
  dict incr counts $cause
}
puts "hold buffers: $total in $database"
dict for {cause count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts [format "  %-20s %6d" $cause $count]
}
