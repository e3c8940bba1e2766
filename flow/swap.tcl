# Threshold swap on the routed database
#
# The last setup misses after the timing ECO's route are met by swapping the
# regular-threshold cells on the failing paths to their low-threshold twins,
# and the last hold misses by swapping low-threshold cells on the failing
# paths to their regular-threshold twins.
# In ASAP7 the two flavours of a cell have the same outline and pins, so the
# wires stay as they are, the extraction of the ECO stage still holds, and
# the slack read here is the routed slack. Nothing is placed or routed.
source flow/settings.tcl
source flow/platform.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports

read_corners
read_db $build/5_2_eco.odb
set db [ord::get_db]
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
foreach corner {ss ff} {
  read_spef -corner $corner $build/5_2_eco.spef
}

# The twin of a cell in another threshold flavour (R regular, L low), of the
# same outline, or NULL
proc twin {master from to} {
  set name [$master getName]
  if {![regexp "^(.*)_ASAP7_75t_${from}\$" $name -> base]} {
    return NULL
  }
  set other [[ord::get_db] findMaster ${base}_ASAP7_75t_$to]
  if {$other eq "NULL" || [$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} {
    return NULL
  }
  return $other
}

# Timing stays in functional mode. Reading the constraints of another mode
# again took over 20 minutes here (in unset_path_exceptions on the SRAM
# pins), and the swaps touch only functional paths and scan input paths,
# whose hold sign-off reads in every mode after the finish.
set setup_before [sta::worst_slack -max -scene ss]
set hold_before [sta::worst_slack -min -scene ff]
puts [format "swap: before, setup %.1f ps at ss, hold %.1f ps at ff" $setup_before $hold_before]

# Each round swaps every regular-threshold cell on the data part of each
# path below the margin, one path to each endpoint
set swapped {}
for {set round 1} {$round <= $swap_rounds} {incr round} {
  set paths [find_timing_paths -path_delay max -scenes ss -group_path_count $swap_paths -endpoint_path_count 1 -slack_max $swap_setup_margin]
  if {![llength $paths]} {
    break
  }
  # A swap makes the timer drop the paths found before it, so each path's
  # cells are read before the first swap (reading them after one crashed
  # the timer in a rerun of run r18)
  set path_cells {}
  foreach path $paths {
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set inst [$pin instance]
      if {$inst eq "" || [$pin is_top_level_port] || [get_property $pin is_clock]} {
        continue
      }
      # A pin on a module's boundary belongs to no cell
      set dbinst [sta::sta_to_db_inst $inst]
      if {$dbinst ne "NULL"} {
        lappend cells $dbinst
      }
    }
    lappend path_cells $cells
  }
  set count 0
  foreach cells $path_cells {
    foreach dbinst $cells {
      set name [$dbinst getName]
      if {[dict exists $swapped $name]} {
        continue
      }
      set master [$dbinst getMaster]
      set other [twin $master R L]
      if {$other eq "NULL"} {
        continue
      }
      dict set swapped $name [$master getName]
      $dbinst swapMaster $other
      incr count
    }
  }
  puts [format "swap: round %d, %d paths under %.0f ps, %d cells swapped, worst setup now %.1f ps" \
    $round [llength $paths] $swap_setup_margin $count [sta::worst_slack -max -scene ss]]
  if {$count == 0} {
    break
  }
}

# Scan inputs: sign-off read hold 4.0 ps short at scan_in[16] in shift mode
# where the flow read more than its 15 ps margin (run r10), since its port
# budget counts from another register's clock. The low-threshold cells
# between each scan input and its first register take their regular-
# threshold twins, which are slower. Shift runs at 100 MHz, so the setup of
# these paths has nanoseconds to spare.
set slowed {}
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  # Follow the single-fanout chain of buffers and gates from the port to the
  # first register
  for {set depth 0} {$depth < 8} {incr depth} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {[[$inst getMaster] isSequential] || [llength [$inst getITerms]] == 0} {
      break
    }
    set other [twin [$inst getMaster] L R]
    if {$other ne "NULL"} {
      dict set slowed [$inst getName] [[$inst getMaster] getName]
      $inst swapMaster $other
    }
    set next NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set next [$iterm getNet]
      }
    }
    if {$next eq "NULL"} {
      break
    }
    set net $next
  }
}
puts "swap: [dict size $slowed] cells on scan input paths swapped to the regular threshold"

# A swap speeds up every path through the cell: where the worst hold fell
# below the margin, the swapped cells on the failing hold paths go back
set reverted 0
set floor [expr {min($swap_hold_margin, $hold_before)}]
set revert_cells {}
foreach path [find_timing_paths -path_delay min -scenes ff -group_path_count 200 -endpoint_path_count 1 -slack_max $floor] {
  foreach point [get_property $path points] {
    set inst [[get_property $point pin] instance]
    if {$inst ne ""} {
      set dbinst [sta::sta_to_db_inst $inst]
      if {$dbinst ne "NULL"} {
        lappend revert_cells $dbinst
      }
    }
  }
}
foreach dbinst $revert_cells {
  set name [$dbinst getName]
  if {[dict exists $swapped $name]} {
    $dbinst swapMaster [$db findMaster [dict get $swapped $name]]
    dict unset swapped $name
    incr reverted
  }
}

# Hold misses left by the route. The repair of the timing ECO stage meets
# hold with a margin on the wires that it reads before its route, and the
# route then moves some paths by a few ps: a rerun of run r18's timing ECO
# routed at 10 threads read -1.6 ps at FF from u_front/header_s5[345] to
# header_s6[345], a flop and an inverter with 67 ps of clock skew. On each
# hold path at FF under swap_hold_target, one low-threshold cell that drives
# a pin of the path's data part takes its slower regular-threshold twin,
# unless the worst setup slack of the block would then fall under
# swap_setup_margin (or under its worst before these swaps, if that is
# lower). The wires stay as they are.
set hold_swapped {}
set setup_floor [expr {min($swap_setup_margin, [sta::worst_slack -max -scene ss])}]
for {set round 1} {$round <= $swap_rounds} {incr round} {
  set paths [find_timing_paths -path_delay min -scenes ff -group_path_count $swap_paths -endpoint_path_count 1 -slack_max $swap_hold_target]
  if {![llength $paths]} {
    break
  }
  # Each path's driving cells, endpoint first, read before the first swap
  set path_cells {}
  foreach path $paths {
    set cells {}
    foreach point [lreverse [get_property $path points]] {
      set pin [get_property $point pin]
      set inst [$pin instance]
      # Ports have no twin; reading a port's properties here crashed the
      # timer
      if {$inst eq "" || [$pin is_top_level_port] || ![$pin is_driver] || [get_property $pin is_clock]} {
        continue
      }
      # A pin on a module's boundary belongs to no cell
      set dbinst [sta::sta_to_db_inst $inst]
      if {$dbinst ne "NULL"} {
        lappend cells $dbinst
      }
    }
    lappend path_cells $cells
  }
  set count 0
  foreach cells $path_cells {
    foreach dbinst $cells {
      set name [$dbinst getName]
      if {[dict exists $swapped $name] || [dict exists $hold_swapped $name]} {
        continue
      }
      set master [$dbinst getMaster]
      set other [twin $master L R]
      if {$other eq "NULL"} {
        continue
      }
      $dbinst swapMaster $other
      if {[sta::worst_slack -max -scene ss] < $setup_floor} {
        $dbinst swapMaster $master
        continue
      }
      dict set hold_swapped $name [$master getName]
      incr count
      break
    }
  }
  puts [format "swap: hold round %d, %d paths under %.1f ps, %d cells swapped to the regular threshold, worst hold now %.1f ps" \
    $round [llength $paths] $swap_hold_target $count [sta::worst_slack -min -scene ff]]
  if {$count == 0} {
    break
  }
}

set setup_after [sta::worst_slack -max -scene ss]
set hold_after [sta::worst_slack -min -scene ff]

write_db $build/5_3_swap.odb
report_checks -scenes ss -path_delay max -group_path_count 10 -fields {slew capacitance fanout} > $reports/swap_setup.txt
set summary [open $reports/swap.txt w]
puts $summary [format "before: setup %.1f ps at ss, hold %.1f ps at ff" $setup_before $hold_before]
puts $summary [format "after:  setup %.1f ps at ss, hold %.1f ps at ff" $setup_after $hold_after]
puts $summary "cells swapped to the low threshold [dict size $swapped], swaps undone for hold $reverted, scan input cells swapped to the regular threshold [dict size $slowed], cells on hold paths swapped to the regular threshold [dict size $hold_swapped]"
foreach name [lsort [dict keys $swapped]] {
  puts $summary "  $name [dict get $swapped $name]"
}
foreach name [lsort [dict keys $slowed]] {
  puts $summary "  $name [dict get $slowed $name] (scan input)"
}
foreach name [lsort [dict keys $hold_swapped]] {
  puts $summary "  $name [dict get $hold_swapped $name] (hold)"
}
close $summary
puts [exec head -n 3 $reports/swap.txt]
