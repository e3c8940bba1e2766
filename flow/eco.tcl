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

# Clock drivers far from their sinks. The tree builder left the leaf
# buffers of some ring command buffer groups at their branch points in C1,
# 54 to 66 um from their registers in C2, so that the leaf wire alone gave
# 79 to 134 ps of slew at TT against the 60 ps limit (run r08, 35 pins).
# For each clock net with a sink over eco_clock_slew_ps at SS: when the
# centre of its sinks lies more than eco_clock_distance_um from its driver,
# the driver and the dummy loads on the net move there, so that the long
# wire falls on the net into the driver, whose loads are buffers; when the
# centre is near and single sinks lie far, a buffer of the driver's kind is
# put at the far sinks. Legalization below places them.
proc far_clock_drivers {block slew_ps distance_um} {
  set dbu [$block getDbUnitsPerMicron]
  set nets {}
  foreach pin [get_pins -hierarchical -filter "is_clock == 1 && direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [get_property $pin slew_max] > $slew_ps} {
      dict lappend nets [get_full_name $net] $pin
    }
  }
  set count 0
  dict for {name pins} $nets {
    set net [sta::sta_to_db_net [get_nets $name]]
    set driver NULL
    set sinks {}
    set dummies {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[string match clkload* [$inst getName]]} {
        lappend dummies $inst
      } else {
        lappend sinks $inst
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]] || ![llength $sinks]} {
      puts "eco: clock net $name has sinks over $slew_ps ps, but no buffer drives it, left as it is"
      continue
    }
    lassign [centre $sinks] cx cy
    lassign [centre [list $driver]] dx dy
    set distance [expr {(abs($cx - $dx) + abs($cy - $dy)) / double($dbu)}]
    if {$distance > $distance_um} {
      foreach inst [list $driver {*}$dummies] {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {round($x + $cx - $dx)}] [expr {round($y + $cy - $dy)}]
      }
      puts [format "eco: clock net %s, driver %s moved %.1f um to the centre of its %d sinks" $name [$driver getName] $distance [llength $sinks]]
      incr count
      continue
    }
    set far {}
    foreach pin $pins {
      lassign [centre [list [sta::sta_to_db_inst [$pin instance]]]] x y
      if {(abs($x - $dx) + abs($y - $dy)) / double($dbu) > $distance_um} {
        lappend far $pin
        lappend far_insts [sta::sta_to_db_inst [$pin instance]]
      }
    }
    if {![llength $far]} {
      puts "eco: clock net $name has sinks over $slew_ps ps near its driver, left as it is"
      continue
    }
    lassign [centre $far_insts] fx fy
    set location [list [expr {$fx / double($dbu)}] [expr {$fy / double($dbu)}]]
    if {[llength $far] > 1} {
      insert_buffer -buffer_cell [[$driver getMaster] getName] -net [get_nets $name] -load_pins $far \
        -location $location -buffer_name eco_clkbuf_$count -net_name eco_clknet_$count
    } else {
      insert_buffer -buffer_cell [[$driver getMaster] getName] -load_pins $far \
        -location $location -buffer_name eco_clkbuf_$count -net_name eco_clknet_$count
    }
    # The new buffer drives the far sinks' net, which is a clock net
    set new_net [sta::sta_to_db_net [get_nets -of_objects [lindex $far 0]]]
    $new_net setSigType CLOCK
    set buffer NULL
    foreach iterm [$new_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    puts [format "eco: clock net %s, buffer %s at its %d far sinks" $name [$buffer getName] [llength $far]]
    unset far_insts
    incr count
  }
  return $count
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

set clock_changes [far_clock_drivers $block $eco_clock_slew_ps $eco_clock_distance_um]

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
puts "eco: $changed cells added, $clock_changes clock nets mended, [dict size $touched] nets changed"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# Route every signal and clock net anew from the global routes. Routing
# only the changed nets around the routed ones failed in run r08: the
# router stopped on DRT-1231 at a pin of an untouched net after two
# iterations (2,743 and 632 violations), and again ten minutes into the
# retry with that net's wires destroyed. The whole design routed from
# global routes to zero violations in 78 minutes in the route stage.
set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: wires of $destroyed nets destroyed"
file delete $reports/eco_drc.rpt
if {[catch {detailed_route -output_drc $reports/eco_drc.rpt -drc_report_iter_step 5 -verbose 1 -droute_end_iter $route_end_iteration} message]} {
  set violations "a router stop ($message)"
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
puts $summary "cells added $changed, clock nets mended $clock_changes, nets changed [dict size $touched], nets routed anew $destroyed, router violations $violations"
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
