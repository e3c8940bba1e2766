# Clock tree
source flow/settings.tcl
source flow/platform.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports

read_corners
read_db $build/4_1_stitch.odb
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

source $platform_dir/setRC.tcl
set_routing_layers -signal [join $platform_signal_layers -] -clock [join $platform_clock_layers -]
set_dont_use $platform_dont_use

# Estimate clock wires on M5, which the clock routes mostly use, in place of
# the platform's estimate, which is about three times M5's resistance
set_wire_rc -clock -layer $cts_wire_layer
read_constraints $::env(FLOW_SDC)

# Take the SRAM clock pins off the clock, so that the tree builder makes no
# macro tree for them. They go back on the register tree below.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm $cts_macro_clock_pin]
    dict set sram_clocks [$inst getName] [[$pin getNet] getName]
    $pin disconnect
  }
}

# Build the tree
set cells_before [llength [$block getInsts]]
clock_tree_synthesis -root_buf $cts_buffer -buf_list $cts_buffer -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]

# The tree builder delays the ungated registers to meet the gated ones, and
# overshoots by two to three buffers. Delay each clock gate's branch by the
# whole buffers that bring its registers' mean arrival at the slow corner to
# that of the ungated registers.
proc clock_gate_of {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return ""
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
}
estimate_parasitics -placement
sta::worst_slack -max -scene ss
set sums {}
foreach inst [$block getInsts] {
  if {![string match $cts_flops [[$inst getMaster] getName]]} {
    continue
  }
  set gate [clock_gate_of [[$inst findITerm CLK] getNet]]
  set pin [get_pins [$inst getName]/CLK]
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
    set key [list $clock [expr {$gate eq "" ? "" : [$gate getName]}]]
    dict lappend sums $key [dict get $corners ss]
  }
}
set inserted 0
foreach clock [lsort -unique [lmap key [dict keys $sums] {lindex $key 0}]] {
  set free [dict get $sums [list $clock ""]]
  set free_mean [expr {[tcl::mathop::+ {*}$free] / [llength $free]}]
  dict for {key times} $sums {
    lassign $key key_clock gate
    if {$key_clock ne $clock || $gate eq ""} {
      continue
    }
    set offset [expr {($free_mean - [tcl::mathop::+ {*}$times] / [llength $times]) * 1e12}]
    set count [expr {int(round($offset / $cts_delay_step_ps))}]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $cts_buffer -load_pins [get_pins $gate/CLK] -buffer_name clock_delay_$inserted -net_name clock_delay_$inserted
      incr inserted
    }
    if {$count > 0} {
      puts [format "cts: %s registers behind %s arrive %.1f ps before the ungated ones, %d buffers added" $clock $gate $offset $count]
    }
  }
}
detailed_placement

# Hang each SRAM on the register tree through a buffer of its own, placed at
# its clock pin and fed from the net above the nearest ungated leaf that
# clocks flops. The SRAM then sees the leaf's arrival, and the long wire
# loads a buffer input instead of the leaf's flops.
proc ungated_leaves {net} {
  set leaves {}
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match BUF* [$master getName]] && [[$inst findITerm A] getNet] eq $net} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend leaves {*}[ungated_leaves $output]
      }
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
      incr flops
    }
  }
  if {$flops} {
    lappend leaves $net
  }
  return $leaves
}
set buffer_master [[ord::get_db] findMaster $cts_buffer]
foreach {name port} $sram_clocks {
  set inst [$block findInst $name]
  set pin [$inst findITerm $cts_macro_clock_pin]
  lassign [$pin getAvgXY] found x y
  set best ""
  foreach net [ungated_leaves [$block findNet $port]] {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best [[[$iterm getInst] findITerm A] getNet]
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} {
    error "no ungated leaf of $port for $name"
  }
  set buffer [odb::dbInst_create $block $buffer_master ${name}_clock]
  set width [$buffer_master getWidth]
  $buffer setLocation [expr {$x - ([$inst getOrient] eq "R0" ? $width : 0)}] $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $best
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  puts [format "cts: %s hangs below %s, %.1f um from the leaf" $name [$best getName] [expr {$best_distance / double($micron)}]]
}
detailed_placement
set tree_cells [expr {[llength [$block getInsts]] - $cells_before}]
estimate_parasitics -placement

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)

# Timing repair, setup at the slow corner and hold at the fast one
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement

# Shift mode hold on the stitched chains. Case analysis would hold scan_en
# at 1, which stops every clock gate in the timer, so it is lifted to get
# the gated flops' scan inputs timed, and the check for unconstrained
# endpoints follows it.
write_db $build/4_1_cts.odb
set ::env(SIGNOFF_MODE) shift
source $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
sta::redirect_string_begin
check_setup -unconstrained_endpoints
set unconstrained [sta::redirect_string_end]
if {[string trim $unconstrained] ne ""} {
  error "shift mode leaves endpoints unconstrained:\n$unconstrained"
}
estimate_parasitics -placement
set shift_hold_before [sta::worst_slack -min -scene ff]
set shift_cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
estimate_parasitics -placement
set shift_hold [sta::worst_slack -min -scene ff]
set shift_cells [expr {[llength [$block getInsts]] - $shift_cells_before}]
set shift_hold_total [sta::total_negative_slack -min -scene ff]
report_checks -scenes ff -path_delay min -group_path_count 5 -fields {slew capacitance fanout} > $reports/cts_shift_hold.txt

# Back to functional mode for the reports
set ::env(SIGNOFF_MODE) func
read_constraints $::env(FLOW_SDC)
check_placement
global_connect
check_supply_pins $block

write_db $build/4_cts.odb

# Timing at both corners
estimate_parasitics -placement
report_checks -scenes ss -path_delay max -group_path_count 10 -fields {slew capacitance fanout} > $reports/cts_setup.txt
report_checks -scenes ff -path_delay min -group_path_count 10 -fields {slew capacitance fanout} > $reports/cts_hold.txt
report_clock_skew > $reports/cts_skew.txt

# Clock arrivals at every register, at the SRAMs and at the port registers
proc port_flops {net direction} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$direction eq "in" && ![$iterm isOutputSignal]} {
      if {[string match SDFH* $master]} {
        lappend found [$inst getName]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        lappend found {*}[port_flops [[$inst findITerm Y] getNet] in]
      }
    } elseif {$direction eq "out" && [$iterm isOutputSignal]} {
      if {[string match SDFH* $master]} {
        lappend found [$inst getName]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        lappend found {*}[port_flops [[$inst findITerm A] getNet] out]
      }
    }
  }
  return $found
}
set port_registers {}
foreach term [$block getBTerms] {
  if {[string match hdr_in_* [$term getName]]} {
    set direction in
  } elseif {[string match hdr_out_* [$term getName]]} {
    set direction out
  } else {
    continue
  }
  foreach name [port_flops [$term getNet] $direction] {
    dict set port_registers [string map {\\ {}} $name] 1
  }
}
set summary [open $reports/cts.txt w]
puts $summary [format "worst setup slack at ss %.1f ps, total %.1f ps" [sta::worst_slack -max -scene ss] [sta::total_negative_slack -max -scene ss]]
puts $summary [format "worst hold slack at ff %.1f ps, total %.1f ps" [sta::worst_slack -min -scene ff] [sta::total_negative_slack -min -scene ff]]
puts $summary [format "shift mode hold at ff %.1f ps before repair, %.1f ps after, total %.1f ps, %d cells added" \
  $shift_hold_before $shift_hold $shift_hold_total $shift_cells]
puts $summary "clock     corner  registers  min_ps  mean_ps  max_ps  skew_ps"
lassign [::clock_arrival::measure clk] name clock_pins clock_means
foreach clock {clk ring_clk} {
  lassign [::clock_arrival::measure $clock] name pins means
  foreach corner {ss ff} {
    set times [lmap {pin corners} $pins {expr {[dict get $corners $corner] * 1e12}}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts $summary [format "%-9s %-7s %9d %7.1f %8.1f %7.1f %8.1f" $clock $corner [llength $times] $low \
      [expr {[dict get $means $corner] * 1e12}] $high [expr {$high - $low}]]
  }
}

# Port registers against the mean arrival of clk, which must hold them within
# cts_port_spread_ps
set spread_fault {}
puts $summary "port registers  corner  count  min_offset_ps  max_offset_ps"
foreach corner {ss ff} {
  set mean [expr {[dict get $clock_means $corner] * 1e12}]
  set offsets {}
  dict for {pin corners} $clock_pins {
    if {[dict exists $port_registers [sta::get_full_name [$pin instance]]]} {
      lappend offsets [expr {[dict get $corners $corner] * 1e12 - $mean}]
    }
  }
  set low [tcl::mathfunc::min {*}$offsets]
  set high [tcl::mathfunc::max {*}$offsets]
  puts $summary [format "S1 and S11      %-7s %5d %14.1f %14.1f" $corner [llength $offsets] $low $high]
  if {max(abs($low), abs($high)) > $cts_port_spread_ps} {
    lappend spread_fault $corner
  }
}

# SRAM clock pins against the same mean
puts $summary "sram clock pin offsets from the mean, ss and ff, ps"
foreach {name port} $sram_clocks {
  set pin [get_pins $name/$cts_macro_clock_pin]
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  puts $summary [format "  %-45s %7.1f %7.1f" $name \
    [expr {([dict get $arrival clk ss] - [dict get $clock_means ss]) * 1e12}] \
    [expr {([dict get $arrival clk ff] - [dict get $clock_means ff]) * 1e12}]]
}

puts $summary "cells added by the tree $tree_cells, by all of this stage [expr {[llength [$block getInsts]] - $cells_before}]"
close $summary
puts [exec cat $reports/cts.txt]

if {[llength $spread_fault]} {
  error "port registers lie beyond $cts_port_spread_ps ps of the mean arrival at $spread_fault"
}
