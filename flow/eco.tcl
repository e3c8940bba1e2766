# Timing ECO on the routed database
source flow/settings.tcl
source flow/platform.tcl
source flow/eco_route.tcl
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

# Switch modes as read_mode does. Shift mode leaves scan_en free, as in the
# earlier stages, so that the timer propagates clocks through the clock
# gates. Sign-off holds scan_en at 1 in shift mode, so the paths from it are
# false there, and capture mode times them.
proc read_eco_mode {mode} {
  unset_path_exceptions -from [get_ports scan_en]
  read_mode $mode
  if {$mode eq "shift"} {
    # Reason: sign-off holds scan_en at 1 in shift mode, and capture mode times the same paths
    set_false_path -from [get_ports scan_en]
  }
}

# Worst slack in func and in shift and capture
proc slack_summary {} {
  set setup [sta::worst_slack -max -scene ss]
  set hold [sta::worst_slack -min -scene ff]
  read_eco_mode shift
  set shift_hold [sta::worst_slack -min -scene ff]
  read_eco_mode capture
  set capture_hold [sta::worst_slack -min -scene ff]
  read_eco_mode func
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

# Note every cell's master and place, to find what the repair touched, and
# every net's guides and pins, so that the nets that the stage leaves alone
# are routed again along their own global routes
set saved_guides [save_guides $block]
set saved_pins [save_net_pins $block]
puts "eco: guides of [dict size $saved_guides] nets saved"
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

# Register clock pins over the slew limit on nets whose driver stays where
# it is. Sign-off reads the slew at every register's clock pin. Two level-3
# nets of clk's register tree, whose driver stands at (100, 138) um beside
# the write engine, also reach the valid bits and synchronizers of the
# pipeline along the north edge, 45 to 115 um away, at 64 to 103 ps at TT
# (run r09). Moving their driver left a hold miss (run r09c). Here the far
# registers of such a net are grouped (single linkage, eco_clock_split_um),
# and each group gets a chain of buffers of the driver's own cell, one each
# eco_clock_split_um along the way from the driver and the last at the
# group's centre, so that no wire of the chain is longer than that. Only
# register sinks are split off: a clock gate carries a whole stage, whose
# arrival a chain would shift.
proc split_clock_nets {block slew_ps split_um} {
  set dbu [$block getDbUnitsPerMicron]
  set far_nets {}
  foreach pin [get_pins -hierarchical -filter "is_clock == 1 && direction == input"] {
    if {[get_property $pin slew_max] <= $slew_ps} {
      continue
    }
    set inst [$pin instance]
    set net [get_nets -quiet -of_objects $pin]
    if {$inst eq "" || ![llength $net]} {
      continue
    }
    set master [get_property $inst ref_name]
    if {[string match ICG* $master] || [string match BUF* $master] || [string match INV* $master] || [string match fakeram* $master]} {
      continue
    }
    dict lappend far_nets [get_full_name $net] $pin
  }
  set changed {}
  set count 0
  dict for {name pins} $far_nets {
    set net [get_nets $name]
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      puts "eco: clock net $name has [llength $pins] register pins over $slew_ps ps and [llength $drivers] drivers, left as it is"
      continue
    }
    set driver [sta::sta_to_db_inst [$drivers instance]]
    set cell [get_property [$drivers instance] ref_name]
    if {![string match BUF* $cell]} {
      puts "eco: clock net $name has [llength $pins] register pins over $slew_ps ps, driven by $cell, left as it is"
      continue
    }
    lassign [centre [list $driver]] dx dy
    # The far register pins, by place
    set far {}
    foreach pin $pins {
      lassign [centre [list [sta::sta_to_db_inst [$pin instance]]]] x y
      if {(abs($x - $dx) + abs($y - $dy)) / double($dbu) > $split_um / 2.0} {
        lappend far [list $pin $x $y]
      }
    }
    foreach feed [chain_to_groups $net [group_far $far $split_um $dbu] $dx $dy $split_um $dbu $cell eco_clock_split count] {
      dict set changed [get_full_name $feed] $feed
    }
  }
  return [list $count [dict values $changed]]
}

# Far loads of the scan enable tree. Sign-off reads the slew at every scan
# and test enable pin in every mode. The repair_design below builds part of
# the tree from placement, and in run r10 one of its buffers, a BUFx24 at
# (146, 138) um with 51 enables beside it, also reached the test enables of
# two clock gates 97 and 117 um away; routed, they saw 469 and 405 ps
# against the 320 ps limit (design review finding 45), while the far loads
# of the other nets of the tree, up to 89 um, stayed under 183 ps. Here each
# net of the tree (scan_en's buffers and inverters) with a load further than
# far_um from its driver gives its far loads a chain of buffers, one each
# split_um, grouped as for the clock nets. The scan enable is a constant in
# every sign-off mode, so the chains change no timed path.
proc split_scan_enable_nets {block far_um split_um cell} {
  set dbu [$block getDbUnitsPerMicron]
  set changed {}
  set count 0
  set queue [get_nets [[[$block findBTerm scan_en] getNet] getName]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    foreach pin $loads {
      set master [get_property [$pin instance] ref_name]
      if {[string match BUF* $master] || [string match INV* $master]} {
        lappend queue {*}[get_nets -of_objects [get_pins -of_objects [$pin instance] -filter "direction == output"]]
      }
    }
    if {[llength $drivers] != 1} {
      continue
    }
    lassign [centre [list [sta::sta_to_db_inst [$drivers instance]]]] dx dy
    set far {}
    foreach pin $loads {
      lassign [centre [list [sta::sta_to_db_inst [$pin instance]]]] x y
      if {(abs($x - $dx) + abs($y - $dy)) / double($dbu) > $far_um} {
        lappend far [list $pin $x $y]
      }
    }
    if {[llength $far]} {
      foreach feed [chain_to_groups $net [group_far $far $split_um $dbu] $dx $dy $split_um $dbu $cell eco_scan_enable_split count] {
        dict set changed [get_full_name $feed] $feed
      }
    }
  }
  return [list $count [dict values $changed]]
}

# Scan inputs whose paths have less hold slack in shift mode than a margin
# get a hold buffer before the first register of the chain, until they meet
# it. Sign-off read -3.8 ps at scan_in[16] where the flow read +3.7 ps (run
# r09): its port budget counts from the mean clock arrival of the ring
# clock's registers, which it reads at each corner with scan_en held at 1.
proc pad_scan_inputs {margin_ps cell} {
  set count 0
  set nets {}
  foreach port [get_ports scan_in*] {
    for {set round 0} {$round < 4} {incr round} {
      set path [find_timing_paths -from $port -path_delay min -scenes ff]
      if {![llength $path] || [get_property $path slack] >= $margin_ps} {
        break
      }
      set pin [get_property $path endpoint]
      set inst [sta::sta_to_db_inst [$pin instance]]
      lassign [centre [list $inst]] x y
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      incr count
      set name "eco_scan_hold_$count"
      puts [format "eco: %s to %s at %.1f ps in shift mode, hold buffer %s added" [get_full_name $port] [get_full_name $pin] [get_property $path slack] $name]
      set feed [get_nets -of_objects $pin]
      insert_buffer -buffer_cell $cell -load_pins [list $pin] -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
        -buffer_name $name -net_name "eco_scan_hold_net_$count"
      est::estimate_parasitic_net $feed
      est::estimate_parasitic_net [get_nets -of_objects $pin]
    }
  }
  return $count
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

# Chains of buffers to far register clock pins, their nets estimated too
lassign [split_clock_nets $block $eco_clock_slew_ps $eco_clock_split_um] clock_splits split_nets
foreach net $split_nets {
  est::estimate_parasitic_net $net
}
puts "eco: $clock_splits clock buffers added to far registers"

# Slew and load first, with scan_en free as in placement, so that its net
# to the clock gates' test enables is repaired too (0.485 ns of slew at an
# enable in run r08). The slew margin keeps room for the new wires: four
# gate inputs ended 1.5 ps over the limit at SS in run r09.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $eco_slew_margin
lassign [split_scan_enable_nets $block $eco_scan_enable_far_um $eco_scan_enable_split_um $eco_scan_enable_cell] scan_enable_splits split_nets
foreach net $split_nets {
  est::estimate_parasitic_net $net
}
puts "eco: $scan_enable_splits buffers added to far scan enable loads"
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
foreach mode {shift capture} {
  read_eco_mode $mode
  repair_timing -hold -hold_margin $eco_hold_margin
}
read_eco_mode shift
set scan_hold_buffers [pad_scan_inputs $eco_scan_input_hold_margin $eco_scan_input_hold_cell]
puts "eco: $scan_hold_buffers hold buffers at scan inputs"
read_eco_mode capture
set scan_enable_hold_buffers [pad_scan_enables $eco_scan_enable_hold_margin $eco_scan_input_hold_cell $eco_scan_enable_hold_rounds eco_scan_enable_hold]
puts "eco: $scan_enable_hold_buffers hold buffers at scan enables"
read_eco_mode func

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

# The nets of new cells, and of cells moved further than eco_guide_keep_um,
# take new guides. A cell that the repair resized, or that the legalization
# moved, within eco_guide_keep_um of its place keeps its nets' guides: the
# detailed router joins its new pin shapes to them. In run r14 the repair resized the port buffer of
# ring_in_data[0] from BUFx2 to BUFx3 for its routed slew (305 ps); its net,
# routed 146 um mostly on M4 to M6, then took a new guide from the
# incremental global route and was routed 200 um, 88% on M2 and M3, and
# reached 382.8 ps at its far loads against 320 (design review finding 49).
set touched {}
set resized_in_place 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] old_master old_x old_y
    lassign [$inst getLocation] new_x new_y
    if {(abs($new_x - $old_x) + abs($new_y - $old_y)) <= $eco_guide_keep_um * [$block getDbUnitsPerMicron]} {
      incr resized_in_place
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set changed [expr {[llength [$block getInsts]] - [dict size $before]}]
puts "eco: $changed cells added, $clock_changes clock leaf drivers moved, $resized_in_place cells resized or moved within $eco_guide_keep_um um, [dict size $touched] nets changed"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# Every net is routed again: the nets whose cells and pins the stage left
# alone along the guides that they were routed on, the changed nets along
# new ones. Routing only the changed nets around the kept wires stopped on
# DRT-1231 and then stalled at 925 violations (run r09b); routing every net
# along fresh guides moved the worst setup path by 54 ps (run r09d).
lassign [restore_guides $block $saved_guides $saved_pins $touched] guides_kept guides_new new_guides
puts "eco: $guides_kept nets keep their guides, $guides_new take new ones"
set widened [widen_detoured_guides $block $new_guides $eco_detour_ratio $eco_detour_um $eco_detour_guide_layers]
puts "eco: [llength $widened] nets guided over their pins' bounding box"
set destroyed [destroy_signal_wires $block]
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
# A net routed far longer than its span fails the stage (design review
# finding 51): its slew and load would show only at sign-off
set detours [check_routed_detours $block $eco_detour_ratio $eco_detour_um $reports/eco_detours.txt]
if {$detours > 0} {
  write_db $build/5_2_eco-failed.odb
  error "eco: $detours nets routed longer than $eco_detour_ratio times their half-perimeter plus $eco_detour_um um, see $reports/eco_detours.txt"
}
puts "eco: [exec tail -n 1 $reports/eco_detours.txt]"
write_db $build/5_2_eco.odb

# Timing after the ECO, with the new wires extracted
read_routed_parasitics $build/5_2_eco.spef
lassign [slack_summary] setup_after hold_after shift_after
report_checks -scenes ss -path_delay max -group_path_count 10 -fields {slew capacitance fanout} > $reports/eco_setup.txt
report_checks -scenes ff -path_delay min -group_path_count 10 -fields {slew capacitance fanout} > $reports/eco_hold.txt
set summary [open $reports/eco.txt w]
puts $summary [format "before: setup %.1f ps at ss, hold %.1f ps at ff, shift hold %.1f ps" $setup_before $hold_before $shift_before]
puts $summary [format "after:  setup %.1f ps at ss, hold %.1f ps at ff, shift hold %.1f ps" $setup_after $hold_after $shift_after]
puts $summary "cells added $changed, clock leaf drivers moved $clock_changes, cells resized or moved within $eco_guide_keep_um um $resized_in_place, clock buffers added $clock_splits, scan enable buffers added $scan_enable_splits, scan input hold buffers $scan_hold_buffers, scan enable hold buffers $scan_enable_hold_buffers, nets changed [dict size $touched], nets routed again $destroyed ($guides_kept along their own guides, [llength $widened] over their pins' bounding box), router violations $violations"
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
