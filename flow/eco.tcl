# Timing ECO on the routed database
source flow/settings.tcl
source flow/platform.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports

read_corners
read_db $build/5_route.odb
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $platform_signal_layers -] -clock [join $platform_clock_layers -]
set_dont_use $platform_dont_use
set_placement_padding -global -right $platform_padding_sites
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)

# Extract the routed wires and read them back at each corner
proc read_routed_parasitics {spef} {
  global platform_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
}

# Worst slack in func and in shift, where scan_en is left free as in the
# earlier stages
proc slack_summary {} {
  set setup [sta::worst_slack -max -scene ss]
  set hold [sta::worst_slack -min -scene ff]
  read_mode shift
  set shift_hold [sta::worst_slack -min -scene ff]
  read_mode capture
  set capture_hold [sta::worst_slack -min -scene ff]
  read_mode func
  return [list $setup $hold [expr {min($shift_hold, $capture_hold)}]]
}

# Start from the route stage's extraction. Extracting here would drop the
# router's patches from the wires that are written back.
foreach corner {ss ff} {
  read_spef -corner $corner $build/5_route.spef
}
lassign [slack_summary] setup_before hold_before shift_before
puts [format "eco: before, setup %.1f ps at ss, hold %.1f ps at ff, shift hold %.1f ps" $setup_before $hold_before $shift_before]

# An ECO reroutes with the detailed router, which would also take up every
# violation the routed database still has. With any left, the database
# passes through unchanged.
set route_violations 0
if {[file exists $reports/route_drc.rpt]} {
  set route_violations [regexp -all -line {^violation type} [exec cat $reports/route_drc.rpt]]
}
if {$route_violations > 0 || !$eco_repair} {
  puts "eco: $route_violations router violations, repair [expr {$eco_repair ? "on" : "off"}], so the routed database passes through unchanged"
  file copy -force $build/5_route.odb $build/5_2_eco.odb
  file mtime $build/5_2_eco.odb [clock seconds]
  set summary [open $reports/eco.txt w]
  puts $summary [format "no ECO: %d router violations, repair %s; setup %.1f ps at ss, hold %.1f ps at ff, shift hold %.1f ps" \
    $route_violations [expr {$eco_repair ? "on" : "off"}] $setup_before $hold_before $shift_before]
  close $summary
  puts [exec cat $reports/eco.txt]
  exit
}

# Note every cell's master and place, to find what the repair touched
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Clock leaf drivers far from their sinks. The tree builder left the leaf
# buffers of some ring command buffer groups at their branch points in C1,
# 54 to 66 um from their registers in C2, so that the leaf wire alone gave
# 79 to 134 ps of slew at TT against the 60 ps limit (run r08, 35 pins).
# On a leaf net with a sink over eco_clock_slew_ps at SS, whose sinks are
# all registers and clock gates, a driver more than eco_clock_distance_um
# from the centre of its sinks moves there with the net's dummy loads, so
# that the long wire falls on the net into the driver, whose loads are
# buffers. Moving a driver on any other net, or adding a buffer, shifted the
# arrival of whole clock branches by up to 100 ps in run r09a. Only leaves
# of the clocks in eco_clock_move_clocks move: a moved leaf of clk put
# scan_en 15.7 ps short of hold at a register in shift mode in run r09c,
# which hold repair could not mend.
proc far_clock_drivers {block slew_ps distance_um clocks} {
  set dbu [$block getDbUnitsPerMicron]
  set movable {}
  foreach cell [all_registers -clock $clocks -cells] {
    dict set movable [get_full_name $cell] 1
  }
  set nets {}
  foreach pin [get_pins -hierarchical -filter "is_clock == 1 && direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [get_property $pin slew_max] > $slew_ps} {
      dict lappend nets [get_full_name $net] $pin
    }
  }
  set moved {}
  dict for {name pins} $nets {
    set net [sta::sta_to_db_net [get_nets $name]]
    set driver NULL
    set sinks {}
    set dummies {}
    set leaf 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[string match clkload* [$inst getName]]} {
        lappend dummies $inst
      } else {
        lappend sinks $inst
        if {[string match BUF* $master] || [string match INV* $master]} {
          set leaf 0
        }
      }
    }
    foreach pin $pins {
      if {![dict exists $movable [get_full_name [$pin instance]]]} {
        set leaf 0
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]] || !$leaf} {
      puts "eco: clock net $name has [llength $pins] sinks over $slew_ps ps, but it is no leaf net of $clocks, left as it is"
      continue
    }
    lassign [centre $sinks] cx cy
    lassign [centre [list $driver]] dx dy
    set distance [expr {(abs($cx - $dx) + abs($cy - $dy)) / double($dbu)}]
    if {$distance <= $distance_um} {
      puts [format "eco: clock net %s has %d sinks over %s ps, its driver %.1f um from them, left as it is" $name [llength $pins] $slew_ps $distance]
      continue
    }
    foreach inst [list $driver {*}$dummies] {
      lassign [$inst getLocation] x y
      $inst setLocation [expr {round($x + $cx - $dx)}] [expr {round($y + $cy - $dy)}]
    }
    set sta_net [get_nets $name]
    lappend moved $sta_net
    foreach pin [get_pins -of_objects $sta_net -filter "direction == output"] {
      foreach input [get_pins -of_objects [$pin instance] -filter "direction == input"] {
        lappend moved [get_nets -of_objects $input]
      }
    }
    puts [format "eco: clock net %s, driver %s moved %.1f um to the centre of its %d sinks" $name [$driver getName] $distance [llength $sinks]]
  }
  return $moved
}

proc centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# Repair with the routed parasitics, in every mode, inside an incremental
# global route. Without one open, the first resized cell crashed the repair
# in run r08 (a segmentation fault in the global router's callback), and
# without global routes the repair cannot estimate the nets it changes
# (RSZ-0074) from global routes, which a routed net no longer gets. So the
# global router is set up on the routed database, and the nets that repair
# changes are estimated from placement, the others read from the extraction.
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $route_congestion_iterations -allow_congestion
global_route -start_incremental
estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef -corner $corner $build/5_route.spef
}

set clock_nets [far_clock_drivers $block $eco_clock_slew_ps $eco_clock_distance_um $eco_clock_move_clocks]

# Estimate the nets of the moved drivers from their new places, since the
# extraction still holds their old wires
set estimated {}
foreach net $clock_nets {
  if {![dict exists $estimated [get_full_name $net]]} {
    dict set estimated [get_full_name $net] 1
    est::estimate_parasitic_net $net
  }
}
set clock_changes [expr {[llength $clock_nets] / 2}]
puts "eco: $clock_changes clock leaf drivers moved, [dict size $estimated] nets estimated from placement"

# Slew and load first, with scan_en free as in placement, so that its net
# to the clock gates' test enables is repaired too (0.485 ns of slew at an
# enable in run r08)
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
foreach mode {shift capture} {
  read_mode $mode
  repair_timing -hold -hold_margin $eco_hold_margin
}
read_mode func

# Legalize with every untouched cell locked, so that only new, resized and
# moved cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set legal [expr {![catch detailed_placement message]}]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Where the new cells find no room among the locked ones, all cells may move
if {!$legal} {
  puts "eco: legalization with the untouched cells locked failed ($message), so every cell may move"
  detailed_placement -max_displacement {1000 200}
}
check_placement
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set changed [expr {[llength [$block getInsts]] - [dict size $before]}]
puts "eco: $changed cells added, $clock_changes clock leaf drivers moved, [dict size $touched] nets changed"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# Route the changed nets, their old wires destroyed, around the others.
# The router can stop on a pin of an untouched net that has no access point
# left (DRT-1231, run r08): that net's wires are destroyed too and the route
# runs again. Keeping the other wires keeps the parasitics that the repair
# saw. Routing every net anew moved the crossbar's setup by 30 ps in run
# r09, so it serves only where the changed nets can't be routed.
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set destroyed [dict size $touched]
set routed 0
for {set attempt 1} {$attempt <= $eco_route_attempts} {incr attempt} {
  file delete $reports/eco_drc.rpt
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $reports/eco_drc.rpt -verbose 1 -droute_end_iter $eco_route_end_iteration} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    set routed [expr {[file exists $reports/eco_drc.rpt] ? [regexp -all -line {^violation type} [exec cat $reports/eco_drc.rpt]] == 0 : 1}]
    break
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} "$output\n$message"]
  if {![llength $pins]} {
    puts "eco: the route of the changed nets stopped ($message)"
    break
  }
  foreach {line pin} $pins {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      puts "eco: no cell found for $pin"
      break
    }
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr destroyed
    puts "eco: $pin has no access point, the wires of [$net getName] are destroyed and the route runs again"
  }
}
if {!$routed} {
  puts "eco: the changed nets did not route clean, so every net is routed anew"
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  file delete $reports/eco_drc.rpt
  if {[catch {detailed_route -output_drc $reports/eco_drc.rpt -drc_report_iter_step 5 -verbose 1 -droute_end_iter $route_end_iteration} message]} {
    set violations "a router stop ($message)"
  }
}
if {![info exists violations]} {
  set violations 0
  if {[file exists $reports/eco_drc.rpt]} {
    set violations [regexp -all -line {^violation type} [exec cat $reports/eco_drc.rpt]]
  }
}
global_connect
check_supply_pins $block

# An ECO whose own route can't finish clean is dropped: the routed database
# passes through, and its timing misses stand for sign-off to report
if {$violations ne "0"} {
  write_db $build/5_2_eco-failed.odb
  file copy -force $build/5_route.odb $build/5_2_eco.odb
  file mtime $build/5_2_eco.odb [clock seconds]
  set summary [open $reports/eco.txt w]
  puts $summary [format "no ECO: its route ended with %s, see %s; setup %.1f ps at ss, hold %.1f ps at ff, shift hold %.1f ps" \
    $violations $reports/eco_drc.rpt $setup_before $hold_before $shift_before]
  close $summary
  puts [exec cat $reports/eco.txt]
  exit
}
write_db $build/5_2_eco.odb

# Timing after the ECO, with the new wires extracted
read_routed_parasitics $build/5_2_eco.spef
lassign [slack_summary] setup_after hold_after shift_after
report_checks -scenes ss -path_delay max -group_path_count 10 -fields {slew capacitance fanout} > $reports/eco_setup.txt
report_checks -scenes ff -path_delay min -group_path_count 10 -fields {slew capacitance fanout} > $reports/eco_hold.txt
set summary [open $reports/eco.txt w]
puts $summary [format "before: setup %.1f ps at ss, hold %.1f ps at ff, shift hold %.1f ps" $setup_before $hold_before $shift_before]
puts $summary [format "after:  setup %.1f ps at ss, hold %.1f ps at ff, shift hold %.1f ps" $setup_after $hold_after $shift_after]
puts $summary "cells added $changed, clock leaf drivers moved $clock_changes, nets changed [dict size $touched], nets routed anew $destroyed, router violations $violations"
set over 0
set worst 0
foreach pin [get_pins -hierarchical -filter "is_clock == 1 && direction == input"] {
  set slew [get_property $pin slew_max]
  set worst [expr {max($worst, $slew)}]
  if {$slew > $eco_clock_slew_ps} {
    incr over
  }
}
puts $summary [format "clock pins over %.0f ps at ss: %d, worst %.1f ps" $eco_clock_slew_ps $over $worst]
close $summary
puts [exec cat $reports/eco.txt]
