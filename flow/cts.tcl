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
set_placement_padding -global -right $platform_padding_sites

# Estimate clock wires on M5, which the clock routes mostly use, in place of
# the platform's estimate, which is about three times M5's resistance
set_wire_rc -clock -layer $cts_wire_layer
read_constraints $::env(FLOW_SDC)

# Take the SRAM clock pins off the clock, so that the tree builder makes no
# macro tree for them. They get a tree of their own below.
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

# Mean clock arrival at the slow corner of each group of registers: those
# behind each clock gate, and the ungated ones under the name ""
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
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}
proc group_means {clock} {
  global block cts_flops
  estimate_parasitics -placement
  sta::worst_slack -max -scene ss
  set sums {}
  foreach inst [$block getInsts] {
    if {![string match $cts_flops [[$inst getMaster] getName]]} {
      continue
    }
    set arrival [::clock_arrival::at_vertex [lindex [[get_pins [$inst getName]/CLK] vertices] 0] rise]
    if {![dict exists $arrival $clock]} {
      continue
    }
    set gate [clock_gate_of [[$inst findITerm CLK] getNet]]
    dict lappend sums $gate [expr {[dict get $arrival $clock ss] * 1e12}]
  }
  set all {}
  set means {}
  dict for {gate times} $sums {
    dict set means $gate [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend all {*}$times
  }
  return [list [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] $means]
}

# The tree builder delays the ungated registers by a chain of buffers at the
# clock's root, to meet the latency of the gated branches, and overshoots by
# two to four buffers. Find that chain: buffers whose output drives exactly
# one more buffer, starting at the clock port.
proc root_chain {port} {
  global block
  set chain {}
  set net [[$block findBTerm $port] getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set sinks [lmap term [[[$inst findITerm Y] getNet] getITerms] {
        if {[$term isOutputSignal]} continue
        set term
      }]
      if {[llength $sinks] == 1 && [string match BUF* [[[[lindex $sinks 0] getInst] getMaster] getName]]} {
        set next $inst
      }
    }
    if {$next eq ""} {
      return $chain
    }
    lappend chain $next
    set net [[$next findITerm Y] getNet]
  }
}

# Take one buffer out of a chain, moving its load to its input net
proc remove_chain_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Move a clock pin one level up its tree, to the input of the buffer that
# drives it
proc raise_pin {pin} {
  set driver ""
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    return 0
  }
  $pin disconnect
  $pin connect [[$driver findITerm A] getNet]
  return 1
}

# Bring each group of registers to its clock's mean arrival. The ungated
# registers lose root buffers one at a time while they are late. Each gate's
# branch gains the whole buffers that bring an early group to the mean, and a
# late group's gate moves one level up the tree.
set inserted 0
proc balance_groups {clock} {
  global block cts_delay_step_ps cts_buffer inserted
  set chain [root_chain $clock]
  while {1} {
    lassign [group_means $clock] mean means
    if {![dict exists $means ""] || [dict get $means ""] - $mean < $cts_delay_step_ps / 2.0 || ![llength $chain]} {
      break
    }
    puts [format "cts: %s ungated registers arrive %.1f ps after the mean, root buffer %s removed" \
      $clock [expr {[dict get $means ""] - $mean}] [[lindex $chain end] getName]]
    remove_chain_buffer [lindex $chain end]
    set chain [lrange $chain 0 end-1]
  }
  dict for {gate gate_mean} $means {
    if {$gate eq ""} {
      continue
    }
    set offset [expr {$gate_mean - $mean}]
    set count [expr {int(round(-$offset / $cts_delay_step_ps))}]

    # Refresh the parasitics after a gate was moved up, or insert_buffer
    # stops on their stale state (EST-0104)
    if {$count > 0} {
      estimate_parasitics -placement
    }
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $cts_buffer -load_pins [get_pins $gate/CLK] -buffer_name clock_delay_$inserted -net_name clock_delay_net_$inserted
      incr inserted
    }
    if {$count > 0} {
      puts [format "cts: %s registers behind %s arrive %.1f ps before the mean, %d buffers added" $clock $gate [expr {-$offset}] $count]
    } elseif {$offset > $cts_delay_step_ps / 2.0 && [raise_pin [[$block findInst $gate] findITerm CLK]]} {
      puts [format "cts: %s registers behind %s arrive %.1f ps after the mean, gate moved up a level" $clock $gate $offset]
    }
  }
  estimate_parasitics -placement
}
foreach clock {clk ring_clk} {
  balance_groups $clock
}
detailed_placement

# Give the SRAMs a tree of their own: a root at the clock port, a buffer for
# each half of the core, one for each column and one at each SRAM's clock pin.
# Its root is then delayed by the whole buffers that bring the SRAM clock
# pins to the registers' mean arrival. The tree builder, left to itself, put
# them on a macro tree that clocked them well apart from the registers.
set buffer_master [[ord::get_db] findMaster $cts_buffer]
proc clock_buffer {name x y input} {
  global block buffer_master
  set buffer [odb::dbInst_create $block $buffer_master $name]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  return $output
}
proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Group the SRAM clock pins by column, west to east
set columns {}
foreach {name port} $sram_clocks {
  set inst [$block findInst $name]
  set column [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2 / ($micron * 10)}]
  lassign [[$inst findITerm $cts_macro_clock_pin] getAvgXY] found x y
  dict lappend columns $column [list $inst $x $y]
}
set columns [lmap key [lsort -integer [dict keys $columns]] {dict get $columns $key}]
set halves [list [lrange $columns 0 [expr {[llength $columns] / 2 - 1}]] [lrange $columns [expr {[llength $columns] / 2}] end]]

set clock_port [$block findBTerm clk]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set root_net [clock_buffer sram_clock_root [expr {([$port_box xMin] + [$port_box xMax]) / 2}] \
  [expr {[[$block getCoreArea] yMax] - 4 * $micron}] [$clock_port getNet]]
set column_index 0
foreach half $halves side {west east} {
  set pins [concat {*}$half]
  set half_net [clock_buffer sram_clock_$side [mean_of [lmap pin $pins {lindex $pin 1}]] \
    [mean_of [lmap pin $pins {lindex $pin 2}]] $root_net]
  foreach column $half {
    set column_net [clock_buffer sram_clock_column$column_index [mean_of [lmap pin $column {lindex $pin 1}]] \
      [mean_of [lmap pin $column {lindex $pin 2}]] $half_net]
    incr column_index
    foreach pin $column {
      lassign $pin inst x y
      set leaf_net [clock_buffer [$inst getName]_clock $x $y $column_net]
      [$inst findITerm $cts_macro_clock_pin] connect $leaf_net
    }
  }
}
detailed_placement

proc sram_mean {} {
  global sram_clocks cts_macro_clock_pin
  estimate_parasitics -placement
  sta::worst_slack -max -scene ss
  set times {}
  foreach {name port} $sram_clocks {
    set arrival [::clock_arrival::at_vertex [lindex [[get_pins $name/$cts_macro_clock_pin] vertices] 0] rise]
    lappend times [expr {[dict get $arrival clk ss] * 1e12}]
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
lassign [group_means clk] mean means
set count [expr {max(0, int(round(($mean - [sram_mean]) / $cts_delay_step_ps)))}]
for {set i 0} {$i < $count} {incr i} {
  insert_buffer -buffer_cell $cts_buffer -load_pins [get_pins sram_clock_root/A] -buffer_name sram_clock_delay_$i -net_name sram_clock_delay_net_$i
}
puts [format "cts: SRAM clock pins at %.1f ps against the registers' %.1f ps, after %d root buffers" [sram_mean] $mean $count]
detailed_placement

# Balance the groups again, now that the SRAM tree loads the clock port
foreach clock {clk ring_clk} {
  balance_groups $clock
}
detailed_placement

# Bring the leaves of each group closer together. A clock gate's registers
# can spread over two channels, and the tree builder's branches then differ
# by their wires alone, by up to 50 ps at the slow corner in run r07. Each
# leaf buffer whose registers arrive more than cts_leaf_window_ps before
# their group's mean gets a small buffer in front, for up to six rounds.
proc leaf_offsets {clock} {
  global block cts_flops
  estimate_parasitics -placement
  sta::worst_slack -max -scene ss
  set arrivals {}
  foreach inst [$block getInsts] {
    if {![string match $cts_flops [[$inst getMaster] getName]]} {
      continue
    }
    set arrival [::clock_arrival::at_vertex [lindex [[get_pins [$inst getName]/CLK] vertices] 0] rise]
    if {![dict exists $arrival $clock]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    set leaf [[$net getFirstDriverInst] getName]
    set gate [clock_gate_of $net]
    dict lappend arrivals $gate $leaf [expr {[dict get $arrival $clock ss] * 1e12}]
  }
  set offsets {}
  dict for {gate pairs} $arrivals {
    set all {}
    set by_leaf {}
    foreach {leaf time} $pairs {
      lappend all $time
      dict lappend by_leaf $leaf $time
    }
    set mean [mean_of $all]
    dict for {leaf times} $by_leaf {
      dict set offsets $leaf [expr {[mean_of $times] - $mean}]
    }
  }
  return $offsets
}
set leaf_buffers 0
foreach clock {clk ring_clk} {
  foreach round {1 2 3 4 5 6} {
    set early {}
    dict for {leaf offset} [leaf_offsets $clock] {
      set inst [$block findInst $leaf]
      if {$offset < -$cts_leaf_window_ps && [string match BUF* [[$inst getMaster] getName]]} {
        lappend early $leaf
      }
    }
    puts "cts: $clock round $round, [llength $early] leaves more than $cts_leaf_window_ps ps early"
    if {![llength $early]} {
      break
    }
    estimate_parasitics -placement
    foreach leaf $early {
      insert_buffer -buffer_cell $cts_leaf_buffer -load_pins [get_pins $leaf/A] -buffer_name leaf_delay_$leaf_buffers -net_name leaf_delay_net_$leaf_buffers
      incr leaf_buffers
    }
  }
  balance_groups $clock
}
detailed_placement

# Registers on port paths, by clock: those that the header or ring inputs
# reach and those that reach the header or ring outputs
proc port_registers {inputs outputs} {
  set found {}
  foreach inst [get_fanout -flat -endpoints_only -only_cells -from [get_ports $inputs]] {
    dict set found [sta::get_full_name $inst] 1
  }
  foreach inst [get_fanin -flat -startpoints_only -only_cells -to [get_ports $outputs]] {
    dict set found [sta::get_full_name $inst] 1
  }
  return $found
}
# Bring each port register to within cts_port_target_ps of its clock's mean
# arrival. A late one gets a buffer of its own beside it, fed in parallel
# with its leaf buffer, and that buffer moves up the tree while they are
# still late. An early one gets a buffer in front of its clock pin.
set port_buffers 0
foreach round {1 2 3} {
  foreach {clock inputs outputs} {clk {hdr_in_*} {hdr_out_*} ring_clk {ring_in_*} {ring_out_*}} {
    estimate_parasitics -placement
    sta::worst_slack -max -scene ss
    lassign [::clock_arrival::measure $clock] name pins means
    set mean [expr {[dict get $means ss] * 1e12}]
    set registers [port_registers $inputs $outputs]
    set late {}
    set early {}
    dict for {pin corners} $pins {
      if {![dict exists $registers [sta::get_full_name [$pin instance]]]} {
        continue
      }
      set offset [expr {[dict get $corners ss] * 1e12 - $mean}]
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$offset > $cts_port_target_ps} {
        set leaf ""
        foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
          if {[$iterm isOutputSignal]} {
            set leaf [$iterm getInst]
          }
        }
        if {$leaf ne "" && [string match BUF* [[$leaf getMaster] getName]]} {
          dict lappend late [$leaf getName] $inst
        } else {
          puts [format "cts: %s arrives %.1f ps late behind no leaf buffer" [$inst getName] $offset]
        }
      } elseif {$offset < -$cts_port_target_ps} {
        lappend early $inst
      }
    }
    dict for {leaf insts} $late {
      # A ring port register's own leaf buffer stays where it is. Moved up
      # the tree, such buffers sat on long wires, at 146.8 ps of clock slew
      # in run r06, and the ring ports' budget is wide.
      if {[string match port_clock_* $leaf]} {
        if {$clock eq "clk" && [raise_pin [[$block findInst $leaf] findITerm A]]} {
          puts [format "cts: %d %s port registers below %s are still late, it moves up a level" [llength $insts] $clock $leaf]
        }
        continue
      }
      set parent [[[$block findInst $leaf] findITerm A] getNet]
      set x [mean_of [lmap inst $insts {lindex [$inst getLocation] 0}]]
      set y [mean_of [lmap inst $insts {lindex [$inst getLocation] 1}]]
      set net [clock_buffer port_clock_$port_buffers $x $y $parent]
      incr port_buffers
      foreach inst $insts {
        [$inst findITerm CLK] disconnect
        [$inst findITerm CLK] connect $net
      }
      puts [format "cts: %d late %s port registers below %s get a leaf buffer of their own" [llength $insts] $clock $leaf]
    }
    estimate_parasitics -placement
    foreach inst $early {
      insert_buffer -buffer_cell $cts_buffer -load_pins [get_pins [$inst getName]/CLK] -buffer_name port_clock_$port_buffers -net_name port_clock_${port_buffers}_net
      incr port_buffers
      puts [format "cts: early %s port register %s gets a buffer in front" $clock [$inst getName]]
    }
  }
  detailed_placement
}

set tree_cells [expr {[llength [$block getInsts]] - $cells_before}]
estimate_parasitics -placement

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)

# Timing repair, setup at the slow corner and, where cts_hold_repair is 1,
# hold at the fast one
repair_timing -setup -setup_margin $cts_setup_margin
if {$cts_hold_repair} {
  repair_timing -hold -hold_margin $cts_hold_margin
}
detailed_placement

# Shift mode hold on the stitched chains
write_db $build/4_1_cts.odb
read_mode shift
estimate_parasitics -placement
set shift_hold_before [sta::worst_slack -min -scene ff]
set shift_cells_before [llength [$block getInsts]]
if {$cts_hold_repair} {
  repair_timing -hold -hold_margin $cts_hold_margin
}
detailed_placement
estimate_parasitics -placement
set shift_hold [sta::worst_slack -min -scene ff]
set shift_cells [expr {[llength [$block getInsts]] - $shift_cells_before}]
set shift_hold_total [sta::total_negative_slack -min -scene ff]
report_checks -scenes ff -path_delay min -group_path_count 5 -fields {slew capacitance fanout} > $reports/cts_shift_hold.txt

# Back to functional mode for the reports
read_mode func
check_placement
global_connect
check_supply_pins $block

write_db $build/4_cts.odb

# Timing at both corners
estimate_parasitics -placement
report_checks -scenes ss -path_delay max -group_path_count 10 -fields {slew capacitance fanout} > $reports/cts_setup.txt
report_checks -scenes ff -path_delay min -group_path_count 10 -fields {slew capacitance fanout} > $reports/cts_hold.txt
report_clock_skew > $reports/cts_skew.txt

set summary [open $reports/cts.txt w]
puts $summary [format "worst setup slack at ss %.1f ps, total %.1f ps" [sta::worst_slack -max -scene ss] [sta::total_negative_slack -max -scene ss]]
puts $summary [format "worst hold slack at ff %.1f ps, total %.1f ps" [sta::worst_slack -min -scene ff] [sta::total_negative_slack -min -scene ff]]
puts $summary [format "shift mode hold at ff %.1f ps before repair, %.1f ps after, total %.1f ps, %d cells added" \
  $shift_hold_before $shift_hold $shift_hold_total $shift_cells]
puts $summary "clock     corner  registers  min_ps  mean_ps  max_ps  skew_ps"
foreach clock {clk ring_clk} {
  lassign [::clock_arrival::measure $clock] name pins means
  dict set clock_pins $clock $pins
  dict set clock_means $clock $means
  foreach corner {ss ff} {
    set times [lmap {pin corners} $pins {expr {[dict get $corners $corner] * 1e12}}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts $summary [format "%-9s %-7s %9d %7.1f %8.1f %7.1f %8.1f" $clock $corner [llength $times] $low \
      [expr {[dict get $means $corner] * 1e12}] $high [expr {$high - $low}]]
  }
}

# Port registers against their clock's mean arrival, the header ports within
# cts_port_spread_ps and the ring ports within cts_ring_port_spread_ps
set spread_fault {}
puts $summary "port registers      corner  count  min_offset_ps  max_offset_ps"
foreach {clock label inputs outputs limit} [list \
  clk      header {hdr_in_*}  {hdr_out_*}  $cts_port_spread_ps \
  ring_clk ring   {ring_in_*} {ring_out_*} $cts_ring_port_spread_ps \
] {
  set registers [port_registers $inputs $outputs]
  foreach corner {ss ff} {
    set mean [expr {[dict get $clock_means $clock $corner] * 1e12}]
    set offsets {}
    dict for {pin corners} [dict get $clock_pins $clock] {
      if {[dict exists $registers [sta::get_full_name [$pin instance]]]} {
        lappend offsets [expr {[dict get $corners $corner] * 1e12 - $mean}]
      }
    }
    if {![llength $offsets]} {
      error "no $label port register found on $clock"
    }
    set low [tcl::mathfunc::min {*}$offsets]
    set high [tcl::mathfunc::max {*}$offsets]
    puts $summary [format "%-8s %-10s %-7s %5d %14.1f %14.1f" $label $clock $corner [llength $offsets] $low $high]
    if {max(abs($low), abs($high)) > $limit} {
      lappend spread_fault "$label/$corner"
    }
  }
}

# SRAM clock pins against the same mean
puts $summary "sram clock pin offsets from the mean, ss and ff, ps"
foreach {name port} $sram_clocks {
  set pin [get_pins $name/$cts_macro_clock_pin]
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  puts $summary [format "  %-45s %7.1f %7.1f" $name \
    [expr {([dict get $arrival clk ss] - [dict get $clock_means clk ss]) * 1e12}] \
    [expr {([dict get $arrival clk ff] - [dict get $clock_means clk ff]) * 1e12}]]
}

puts $summary "cells added by the tree $tree_cells, by all of this stage [expr {[llength [$block getInsts]] - $cells_before}]"
close $summary
puts [exec cat $reports/cts.txt]

if {[llength $spread_fault]} {
  error "port registers lie beyond their limit from the mean arrival at $spread_fault"
}
