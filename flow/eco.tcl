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

# Legalize with every untouched cell locked, so that only new and resized
# cells move, then reroute every net of a cell that is new, resized or
# moved. Its old wires are destroyed, and the router connects it afresh
# while the other wires stay.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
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
puts "eco: $changed cells added, [dict size $touched] nets to reroute"
if {[dict size $touched]} {
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

  # The router can stop on a pin of an untouched net that has no access
  # point left (DRT-1231, run r08). That net's wires are destroyed too and
  # the route runs again, up to three times.
  set attempts 0
  while {[catch {detailed_route -output_drc $reports/eco_drc.rpt -verbose 1} message]} {
    set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [exec cat $build/logs/5_2_eco.log]]
    if {[incr attempts] > 3 || ![llength $pins]} {
      set violations "a router stop ($message)"
      break
    }
    set pin [lindex $pins end]
    set split [string last / $pin]
    set iterm [[$block findInst [string range $pin 0 [expr {$split - 1}]]] findITerm [string range $pin [expr {$split + 1}] end]]
    set net [$iterm getNet]
    puts "eco: $pin has no access point, the wires of [$net getName] are destroyed and the route runs again"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
} else {
  global_route -end_incremental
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
puts $summary "cells added $changed, nets rerouted [dict size $touched], router violations $violations"
close $summary
puts [exec cat $reports/eco.txt]
