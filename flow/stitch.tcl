# Scan chain stitching
source flow/settings.tcl
source flow/platform.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports

read_corners
read_db $build/3_place.odb
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
set micron [$block getDbUnitsPerMicron]

# Follow a clock net back through buffers, inverters and clock gates to its port
proc clock_port {net} {
  while {1} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
}

# Follow a clock net back through buffers and inverters to the clock gate or
# port that drives it
proc clock_gate {net} {
  while {1} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sort every scan flop into its clock domain
set domains {}
foreach inst [$block getInsts] {
  if {![string match $stitch_flops [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port ni [dict keys $stitch_chains]} {
    error "scan flop [$inst getName] is clocked from '$port', which has no chains"
  }
  dict lappend domains $port $inst
}

# Channels between the macro columns, found from the macro keep-outs. A flop
# under a column's span goes to the nearer channel.
set spans {}
foreach blockage [$block getBlockages] {
  lappend spans [list [[$blockage getBBox] xMin] [[$blockage getBBox] xMax]]
}
set columns {}
foreach span [lsort -integer -index 0 $spans] {
  lassign $span x0 x1
  if {[llength $columns] && $x0 <= [lindex $columns end 1]} {
    lset columns end 1 [expr {max([lindex $columns end 1], $x1)}]
  } else {
    lappend columns [list $x0 $x1]
  }
}
set borders [lmap column $columns {expr {([lindex $column 0] + [lindex $column 1]) / 2}}]
proc channel_of {x borders} {
  set index 0
  foreach border $borders {
    if {$x < $border} {
      break
    }
    incr index
  }
  return $index
}

# Order a strip of flops as a U: south along its west half and back north
# along its east half, so that both ends lie near the north pins. Rows are
# taken in bands, and each band is crossed in the other direction.
proc order_strip {flops band} {
  set sorted [lsort -integer -index 1 [lmap inst $flops {list $inst {*}[center $inst]}]]
  set half [expr {[llength $sorted] / 2}]
  set legs [list [lrange $sorted 0 [expr {$half - 1}]] south [lrange $sorted $half end] north]
  set order {}
  foreach {leg direction} $legs {
    set rows {}
    foreach item $leg {
      dict lappend rows [expr {[lindex $item 2] / $band}] $item
    }
    set keys [lsort -integer [dict keys $rows]]
    if {$direction eq "south"} {
      set keys [lreverse $keys]
    }
    set east 0
    foreach key $keys {
      set row [lsort -integer -index 1 [dict get $rows $key]]
      if {$east} {
        set row [lreverse $row]
      }
      set east [expr {!$east}]
      foreach item $row {
        lappend order [lindex $item 0]
      }
    }
  }
  return $order
}

# Order a strip gate by gate, a U for each clock gate's flops, so that a
# flop's scan input mostly comes from a flop on the same branch of the tree.
# Branches behind different gates can be skewed beyond a flop's clock to
# output at the fast corner, which would take a hold buffer on every link.
proc order_by_gate {flops band} {
  set groups {}
  foreach inst $flops {
    dict lappend groups [clock_gate [[$inst findITerm CLK] getNet]] $inst
  }
  set order {}
  foreach gate [lsort [dict keys $groups]] {
    lappend order {*}[order_strip [dict get $groups $gate] $band]
  }
  return $order
}

# Share each domain's chains among the channels by flop count, then cut each
# channel into strips west to east, one chain a strip
set band [expr {round($stitch_band * $micron)}]
set chains {}
dict for {port ports} $stitch_chains {
  set flops [dict get $domains $port]
  set by_channel {}
  foreach inst $flops {
    dict lappend by_channel [channel_of [lindex [center $inst] 0] $borders] $inst
  }
  set count [llength $ports]
  set folded {}
  foreach channel [dict keys $by_channel] {
    dict set folded $channel [list $channel]
  }

  # Fold the smallest channel into its neighbour while there are more
  # channels than chains
  while {[dict size $by_channel] > $count} {
    set channels [lsort -integer [dict keys $by_channel]]
    set smallest [lindex $channels 0]
    foreach channel $channels {
      if {[llength [dict get $by_channel $channel]] < [llength [dict get $by_channel $smallest]]} {
        set smallest $channel
      }
    }
    set position [lsearch $channels $smallest]
    set neighbour [lindex $channels [expr {$position > 0 ? $position - 1 : 1}]]
    dict set by_channel $neighbour [concat [dict get $by_channel $neighbour] [dict get $by_channel $smallest]]
    dict lappend folded $neighbour {*}[dict get $folded $smallest]
    dict unset by_channel $smallest
    dict unset folded $smallest
  }
  set channels [lsort -integer [dict keys $by_channel]]

  # One chain a channel, then each further chain to the channel whose chains
  # are longest
  set shares {}
  foreach channel $channels {
    dict set shares $channel 1
  }
  for {set given [llength $channels]} {$given < $count} {incr given} {
    set longest [lindex $channels 0]
    foreach channel $channels {
      if {[llength [dict get $by_channel $channel]] / double([dict get $shares $channel]) > [llength [dict get $by_channel $longest]] / double([dict get $shares $longest])} {
        set longest $channel
      }
    }
    dict incr shares $longest
  }

  # A chain over folded channels runs through them west to east, in a U in each
  set index 0
  foreach channel $channels {
    if {[llength [dict get $folded $channel]] > 1} {
      set order {}
      foreach part [lsort -integer [dict get $folded $channel]] {
        set members [lmap inst [dict get $by_channel $channel] {
          if {[channel_of [lindex [center $inst] 0] $borders] != $part} continue
          set inst
        }]
        lappend order {*}[order_by_gate $members $band]
      }
      lappend chains [list [lindex $ports $index] $port $order]
      incr index
      continue
    }
    set members [lsort -integer -index 1 [lmap inst [dict get $by_channel $channel] {list $inst {*}[center $inst]}]]
    set strips [dict get $shares $channel]
    for {set strip 0} {$strip < $strips} {incr strip} {
      set first [expr {$strip * [llength $members] / $strips}]
      set last [expr {($strip + 1) * [llength $members] / $strips - 1}]
      set order [order_by_gate [lmap item [lrange $members $first $last] {lindex $item 0}] $band]
      lappend chains [list [lindex $ports $index] $port $order]
      incr index
    }
  }
}

# Keep a synchronizer's first stage, and a flop whose QN drives a port, off
# the end of a chain by moving the last other flop there
proc unfit_end {inst pattern} {
  if {[string match $pattern [$inst getName]]} {
    return 1
  }
  return [expr {[llength [[[$inst findITerm QN] getNet] getBTerms]] > 0}]
}
set fixed {}
foreach chain $chains {
  lassign $chain scan_port port order
  set position [expr {[llength $order] - 1}]
  while {$position > 0 && [unfit_end [lindex $order $position] $stitch_synchronizer_first]} {
    incr position -1
  }
  set last [lindex $order $position]
  set order [concat [lreplace $order $position $position] [list $last]]
  lappend fixed [list $scan_port $port $order]
}
set chains $fixed

# Place a gate that passes a scan port only while scan_en is 1, beside an
# instance, and take scan_en from the given net
proc scan_gate {name beside input enable} {
  global block stitch_gate
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $stitch_gate] $name]
  set box [$beside getBBox]
  $gate setLocation [$box xMin] [$box yMin]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $input
  [$gate findITerm B] connect $enable
  set output [odb::dbNet_create $block ${name}_out]
  [$gate findITerm Y] connect $output
  return $output
}

# Place a buffer at a port's pin, on the core's top row
proc port_buffer {name term} {
  global block stitch_port_buffer
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $stitch_port_buffer] $name]
  set pin [$term getBBox]
  set core [$block getCoreArea]
  $buffer setLocation [$pin xMin] [expr {[$core yMax] - [[$buffer getMaster] getHeight]}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# The buffer that a scan input port drives, added here if placement left it
# unbuffered, since it had no load then
proc scan_input_net {index} {
  global block
  set term [$block findBTerm "scan_in\[$index\]"]
  set net [$term getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  if {[llength $loads]} {
    error "scan_in\[$index\] already drives [llength $loads] pins"
  }
  set buffer [port_buffer scan_in_buffer_$index $term]
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create $block scan_in_buffer_${index}_out]
  [$buffer findITerm Y] connect $output
  return $output
}

# The scan output gates stand at their port buffers on the top row and take
# scan_en from a buffer of their own on the scan_en port's net, placed at
# the middle of the scan output pins. Taken from the last flop's SE net, as
# the scan input gates still take it, the enable of scan_out[0] sat behind
# a chain of 20 repair buffers on the scan enable tree in run r23, and the
# path from scan_en to scan_out[0] missed the capture mode's 2.0 ns between
# the two port windows by 152 ps.
set enable_term [$block findBTerm scan_en]
set out_x {}
foreach chain $chains {
  set box [[$block findBTerm "scan_out\[[lindex $chain 0]\]"] getBBox]
  lappend out_x [expr {([$box xMin] + [$box xMax]) / 2}]
}
set enable_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $stitch_enable_buffer] scan_out_enable_buffer]
set core [$block getCoreArea]
$enable_buffer setLocation [expr {round(([tcl::mathfunc::min {*}$out_x] + [tcl::mathfunc::max {*}$out_x]) / 2.0)}] \
  [expr {[$core yMax] - [[$enable_buffer getMaster] getHeight]}]
$enable_buffer setPlacementStatus PLACED
[$enable_buffer findITerm A] connect [$enable_term getNet]
set scan_out_enable [odb::dbNet_create $block scan_out_enable_buffer_out]
[$enable_buffer findITerm Y] connect $scan_out_enable

# Stitch each chain, the scan input on the first flop and each QN on the next
# flop's SI. Both scan ports are gated off by scan_en, so that in functional
# mode they carry no path, and each has a buffer at its pin. The scan input
# gate stands beside the first flop and takes scan_en from its SE net. The
# scan output port leaves its tie cell.
foreach chain $chains {
  lassign $chain index port order
  set first [lindex $order 0]
  set net [scan_gate scan_in_gate_$index $first [scan_input_net $index] [[$first findITerm SE] getNet]]
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$inst findITerm QN] getNet]
  }
  set out_port [$block findBTerm "scan_out\[$index\]"]
  set old_net [$out_port getNet]
  $out_port disconnect
  foreach iterm [$old_net getITerms] {
    set tie [$iterm getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
      error "scan_out\[$index\] is driven by [$tie getName], not a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  odb::dbNet_destroy $old_net
  set buffer [port_buffer scan_out_buffer_$index $out_port]
  set net [scan_gate scan_out_gate_$index $buffer $net $scan_out_enable]
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "scan_out_buffer_${index}_out"]
  [$buffer findITerm Y] connect $net
  $out_port connect $net
}

# Check the chains by walking each from its scan input port
set on_chain {}
set report [open $reports/stitch.txt w]
puts $report "chain  domain    flops  wire_um  first flop / last flop"
foreach chain $chains {
  lassign $chain index port order
  set gate [$block findInst scan_in_gate_$index]
  set port_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set port_loads [$port_net getITerms]
  if {$gate eq "NULL" || [llength $port_loads] != 1 || ![string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]
      || [[[[lindex $port_loads 0] getInst] findITerm Y] getNet] ne [[$gate findITerm A] getNet]} {
    error "scan_in\[$index\] reaches no scan gate through a buffer"
  }
  set net [[$gate findITerm Y] getNet]
  set walked {}
  set wire 0.0
  set previous ""
  while {1} {
    set next {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI" && [string match $stitch_flops [[[$iterm getInst] getMaster] getName]]} {
        lappend next [$iterm getInst]
      }
    }
    if {[llength $next] > 1} {
      error "net [$net getName] drives [llength $next] scan inputs"
    }
    if {![llength $next]} {
      break
    }
    set inst [lindex $next 0]
    if {[dict exists $on_chain [$inst getName]]} {
      error "flop [$inst getName] is on two chains"
    }
    dict set on_chain [$inst getName] $index
    set domain [clock_port [[$inst findITerm CLK] getNet]]
    if {$domain ne $port} {
      error "chain $index of $port holds [$inst getName], which is clocked from $domain"
    }
    if {$previous ne ""} {
      lassign [center $previous] x0 y0
      lassign [center $inst] x1 y1
      set wire [expr {$wire + (abs($x1 - $x0) + abs($y1 - $y0)) / double($micron)}]
    }
    lappend walked $inst
    set previous $inst
    set net [[$inst findITerm QN] getNet]
  }
  set gate [$block findInst scan_out_gate_$index]
  set buffer [$block findInst scan_out_buffer_$index]
  if {$gate eq "NULL" || $buffer eq "NULL" || [[$gate findITerm A] getNet] ne $net || [[$gate findITerm Y] getNet] ne [[$buffer findITerm A] getNet]
      || [[$buffer findITerm Y] getNet] ne [[$block findBTerm "scan_out\[$index\]"] getNet]} {
    error "chain $index does not end on scan_out\[$index\] through its gate and buffer"
  }
  if {[string match $stitch_synchronizer_first [[lindex $walked end] getName]]} {
    error "chain $index ends on synchronizer stage [[lindex $walked end] getName]"
  }
  if {[llength $walked] > $stitch_max_length} {
    error "chain $index holds [llength $walked] flops, more than $stitch_max_length"
  }
  puts $report [format "%5d  %-8s %6d %8.0f  %s / %s" $index $port [llength $walked] $wire [[lindex $walked 0] getName] [[lindex $walked end] getName]]
}
foreach inst [$block getInsts] {
  if {[string match $stitch_flops [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
    error "scan flop [$inst getName] is on no chain"
  }
}
puts $report "scan port gates added [expr {2 * [llength $chains]}], scan output buffers [llength $chains], ties removed from the scan outputs [llength $chains]"

# Buffer the scan outputs and the QN nets that gained a load, then legalize.
# The timer reads the netlist only now, after the edits.
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $platform_signal_layers -] -clock [join $platform_clock_layers -]
set_dont_use $platform_dont_use
set_placement_padding -global -right $platform_padding_sites
read_constraints $::env(FLOW_SDC)
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement
global_connect
check_supply_pins $block
puts $report "cells in all after repair [llength [$block getInsts]], [expr {[llength [$block getInsts]] - $cells_before}] against the placed design"
close $report
puts [exec cat $reports/stitch.txt]

write_db $build/4_1_stitch.odb
