# Slew repair on the routed database
#
# Every full route of the timing ECO stage draws some nets anew, and a few
# long nets near the Liberty slew limit of 320 ps then end over it: four gate
# inputs 1.5 ps over in run r09, two clock gate test enables in run r10, and
# after the scan enable chains of run r12 three other pins, the worst at
# 367.5 ps behind an SDFHx1 output with a 42 um wire. This stage reads the
# routed wires of the swapped database, repairs slew and load on the nets
# with an input pin above slew_limit_margin percent below the limit, and
# only on those, then
# routes only the nets that it changed, around the kept wires of every other
# net, so that the rest of the design keeps its routes and its timing. Where
# that route can't finish clean, the swapped database passes through
# unchanged and its misses stand for sign-off to report.
source flow/settings.tcl
source flow/platform.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports

read_corners
read_db $build/5_3_swap.odb
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $platform_signal_layers -] -clock [join $platform_clock_layers -]
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $platform_dont_use
set_placement_padding -global -right $platform_padding_sites
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)

# The swap changed no wire, so the ECO stage's extraction still holds.
# Sign-off reads slew in every mode; with scan_en free, every scan and test
# enable pin has a transition.
foreach corner {ss ff} {
  read_spef -corner $corner $build/5_2_eco.spef
}
set setup_before [sta::worst_slack -max -scene ss]
set hold_before [sta::worst_slack -min -scene ff]
unset_case_analysis [get_ports scan_en]

# Input pins over the limit less the margin, by net, at SS
proc slow_nets {margin} {
  global slew_limit_ps
  set limit $slew_limit_ps
  set nets {}
  set worst 0
  set count 0
  foreach pin [get_pins -hierarchical -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $limit * (1.0 - $margin / 100.0)} {
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net]} {
        dict lappend nets [get_full_name $net] [list [get_full_name $pin] $slew $limit]
        incr count
      }
    }
  }
  return [list $nets $count $worst]
}

lassign [slow_nets $slew_limit_margin] slow pins_before worst_before
puts [format "slew: before, %d input pins on %d nets within %s%% of their limit, worst %.1f ps" $pins_before [dict size $slow] $slew_limit_margin $worst_before]
dict for {name pins} $slow {
  foreach item $pins {
    lassign $item pin slew limit
    puts [format "slew:   %s on %s, %.1f ps against %.0f ps" $pin $name $slew $limit]
  }
}

set summary_file $reports/slew.txt
proc pass_through {reason} {
  global build summary_file
  file copy -force $build/5_3_swap.odb $build/5_4_slew.odb
  file mtime $build/5_4_slew.odb [clock seconds]
  set summary [open $summary_file w]
  puts $summary "no change: $reason"
  close $summary
  puts [exec cat $summary_file]
  exit
}
if {![dict size $slow]} {
  pass_through [format "no input pin within %s%% of its slew limit, worst %.1f ps" $slew_limit_margin $worst_before]
}

# Hold every other net and every cell off those nets, so that the repair
# touches only the slow nets, their drivers and what it adds
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set scope {}
dict for {name pins} $slow {
  set net [sta::sta_to_db_net [get_nets $name]]
  dict set scope $net 1
  foreach iterm [$net getITerms] {
    dict set scope [$iterm getInst] 1
  }
}
set held {}
foreach object [concat [$block getInsts] [$block getNets]] {
  if {![dict exists $scope $object] && ![$object isDoNotTouch]} {
    $object setDoNotTouch 1
    lappend held $object
  }
}

# The resizer estimates the nets that it changes from placement, inside an
# incremental global route (without one, its first change crashed the
# global router's callback in run r08); the others keep their extraction
global_route -congestion_iterations $route_congestion_iterations -allow_congestion
global_route -start_incremental
estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef -corner $corner $build/5_2_eco.spef
}
repair_design -slew_margin $slew_limit_margin
foreach object $held {
  $object setDoNotTouch 0
}

# Legalize the new and resized cells with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set legal [expr {![catch {detailed_placement; check_placement} message]}]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {!$legal} {
  pass_through "legalization of the repair's cells failed ($message)"
}
set touched {}
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  if {![dict exists $before $name]} {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
puts "slew: repair added $added cells, [dict size $touched] nets changed"
if {![dict size $touched]} {
  pass_through "the repair changed nothing"
}
global_route -end_incremental -congestion_report_file $reports/slew_congestion.rpt

# Route the changed nets, their old wires destroyed, around the others. The
# router can stop on a pin of an untouched net that has no access point left
# (DRT-1231, run r08); that net's wires are then destroyed too and the route
# runs again.
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set routed 0
for {set attempt 1} {$attempt <= 3} {incr attempt} {
  file delete $reports/slew_drc.rpt
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $reports/slew_drc.rpt -verbose 1 -droute_end_iter $slew_route_end_iteration} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    set routed [expr {[file exists $reports/slew_drc.rpt] ? [regexp -all -line {^violation type} [exec cat $reports/slew_drc.rpt]] == 0 : 1}]
    break
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} "$output\n$message"]
  if {![llength $pins]} {
    puts "slew: the route stopped ($message)"
    break
  }
  foreach {line pin} $pins {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      break
    }
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "slew: $pin has no access point, the wires of [$net getName] are destroyed and the route runs again"
  }
}
if {!$routed} {
  write_db $build/5_4_slew-failed.odb
  pass_through "the route of the changed nets did not finish clean, see $reports/slew_drc.rpt"
}
global_connect
check_supply_pins $block
write_db $build/5_4_slew.odb

# Slew and timing with the new wires extracted
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/5_4_slew.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build/5_4_slew.spef
}
lassign [slow_nets 0] over pins_after worst_after
set_case_analysis 0 [get_ports scan_en]
set setup [sta::worst_slack -max -scene ss]
set hold [sta::worst_slack -min -scene ff]

# A repair that leaves setup or hold in functional mode below zero, and
# worse than before, is dropped
if {($setup < 0 && $setup < $setup_before) || ($hold < 0 && $hold < $hold_before)} {
  file rename -force $build/5_4_slew.odb $build/5_4_slew-failed.odb
  pass_through [format "after the repair setup was %.1f ps and hold %.1f ps, against %.1f and %.1f ps before" $setup $hold $setup_before $hold_before]
}
set summary [open $summary_file w]
puts $summary [format "before: %d input pins within %s%% of the %.0f ps slew limit, worst %.1f ps; setup %.1f ps at ss, hold %.1f ps at ff" $pins_before $slew_limit_margin $slew_limit_ps $worst_before $setup_before $hold_before]
puts $summary [format "after:  %d input pins over the slew limit, worst %.1f ps; setup %.1f ps at ss, hold %.1f ps at ff" $pins_after $worst_after $setup $hold]
puts $summary "cells added $added, nets routed again [dict size $touched]"
close $summary
puts [exec cat $summary_file]
