# Last hold and slew misses on the routed database
#
# The timing ECO stage routes every net again, which moves the clock wires
# and so the skew between chain neighbours, and the threshold swap after it
# can mend a hold miss only where a low-threshold cell remains on the path.
# In run r23 three scan chain paths kept -5.7 ps of hold at FF after the
# swap, each launched by a regular-threshold register, and one net that the
# ECO's repair_design had buffered at its driver's end still reached a far
# register across a macro column at 411 ps of slew (limit 320 ps). This stage
# reads the swap stage's database with the ECO's extraction, adds a hold
# buffer at each endpoint under pad_hold_margin_ps in func and shift mode,
# and a chain of buffers to each group of load pins over pad_slew_ps at SS,
# then routes only the nets that it changed.
source flow/settings.tcl
source flow/platform.tcl
source flow/eco_route.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports

read_corners
read_db $build/5_3_swap.odb
set block [ord::get_db_block]

# With pad_repair 0 the swap stage's database passes through as it was routed
if {!$pad_repair} {
  write_db $build/5_4_pad.odb
  file copy -force $build/5_2_eco.spef $build/5_4_pad.spef
  set summary [open $reports/pad.txt w]
  puts $summary "pad stage off (pad_repair 0): the swap stage's database passes through"
  close $summary
  puts [exec cat $reports/pad.txt]
  exit
}
set dbu [$block getDbUnitsPerMicron]
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $platform_signal_layers -] -clock [join $platform_clock_layers -]
set_dont_use $platform_dont_use
set_placement_padding -global -right $platform_padding_sites
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)

# Switch modes as the timing ECO stage does: shift mode leaves scan_en free
# so that the timer passes clocks through the clock gates, and holds the
# paths from scan_en false, which sign-off holds at 1 there
proc read_pad_mode {mode} {
  unset_path_exceptions -from [get_ports scan_en]
  read_mode $mode
  if {$mode eq "shift"} {
    # Reason: sign-off holds scan_en at 1 in shift mode, and capture mode times the same paths
    set_false_path -from [get_ports scan_en]
  }
}

proc worst {} {
  set setup [sta::worst_slack -max -scene ss]
  set hold [sta::worst_slack -min -scene ff]
  read_pad_mode shift
  set shift_hold [sta::worst_slack -min -scene ff]
  read_pad_mode func
  return [list $setup $hold $shift_hold]
}

# Load pins over a slew at the slow corner, with their nets
proc slow_pins {slew_ps} {
  set found {}
  foreach pin [get_pins -hierarchical -filter "direction == input"] {
    if {[get_property $pin slew_max] > $slew_ps} {
      lappend found $pin
    }
  }
  return $found
}

foreach corner {ss ff} {
  read_spef -corner $corner $build/5_2_eco.spef
}
lassign [worst] setup_before hold_before shift_before
puts [format "pad: before, setup %.1f ps at ss, hold %.1f ps at ff, shift hold %.1f ps" $setup_before $hold_before $shift_before]

# The routed database's guides and pins, and every cell's master and place
set saved_guides [save_guides $block]
set saved_pins [save_net_pins $block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# The global router set up on the routed database, as in the timing ECO
# stage: the nets that the stage changes are estimated from placement, the
# others read from the extraction
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $route_congestion_iterations -allow_congestion
global_route -start_incremental
estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef -corner $corner $build/5_2_eco.spef
}

# Slew: the load pins over pad_slew_ps on each net, grouped by distance, get
# a chain of buffers from the driver with no wire longer than pad_split_um
set slew_buffers 0
set slew_nets {}
foreach pin [slow_pins $pad_slew_ps] {
  set net [get_nets -of_objects $pin]
  dict lappend slew_nets [get_full_name $net] $pin
}
dict for {name pins} $slew_nets {
  set net [get_nets $name]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    puts "pad: net $name has [llength $drivers] drivers, its slow pins are left"
    continue
  }
  lassign [centre [list [sta::sta_to_db_inst [$drivers instance]]]] dx dy
  set far {}
  foreach pin $pins {
    puts [format "pad: %s at %.1f ps of slew at ss" [get_full_name $pin] [get_property $pin slew_max]]
    lassign [centre [list [sta::sta_to_db_inst [$pin instance]]]] x y
    lappend far [list $pin $x $y]
  }
  foreach feed [chain_to_groups $net [group_far $far $pad_split_um $dbu] $dx $dy $pad_split_um $dbu $pad_slew_cell pad_slew slew_buffers] {
    est::estimate_parasitic_net $feed
  }
}
puts "pad: $slew_buffers buffers on nets with pins over $pad_slew_ps ps"

# Hold: each endpoint under the margin in func or shift mode gets a buffer
# in front of it, in rounds, where setup at SS keeps pad_setup_keep_ps
set hold_buffers 0
set hold_left {}
for {set round 1} {$round <= $pad_hold_rounds} {incr round} {
  set pins {}
  foreach mode {func shift} {
    read_pad_mode $mode
    foreach path [find_timing_paths -path_delay min -scenes ff -group_path_count 100000 -endpoint_path_count 1 -slack_max $pad_hold_margin_ps] {
      set pin [get_property $path endpoint]
      if {[$pin is_top_level_port]} {
        dict set hold_left [get_full_name $pin] [get_property $path slack]
        continue
      }
      dict set pins [get_full_name $pin] [list $pin [get_property $path slack] $mode]
    }
  }
  read_pad_mode func
  if {![dict size $pins]} {
    break
  }
  set added 0
  dict for {name item} $pins {
    lassign $item pin slack mode
    set setup [get_property $pin slack_max]
    if {$setup < $pad_setup_keep_ps} {
      dict set hold_left $name $slack
      puts [format "pad: %s at %.1f ps of hold in %s mode, left: setup %.1f ps" $name $slack $mode $setup]
      continue
    }
    lassign [centre [list [sta::sta_to_db_inst [$pin instance]]]] x y
    incr hold_buffers
    incr added
    set feed [get_nets -of_objects $pin]
    insert_buffer -buffer_cell $pad_hold_cell -load_pins [list $pin] -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
      -buffer_name pad_hold_$hold_buffers -net_name pad_hold_net_$hold_buffers
    est::estimate_parasitic_net $feed
    est::estimate_parasitic_net [get_nets -of_objects $pin]
    puts [format "pad: round %d, %s at %.1f ps of hold in %s mode, setup %.1f ps, buffer pad_hold_%d" $round $name $slack $mode $setup $hold_buffers]
  }
  if {!$added} {
    break
  }
}
puts "pad: $hold_buffers hold buffers"

# With nothing added, the swap stage's database passes through as it was
# routed, with the ECO's extraction as its own
if {$hold_buffers + $slew_buffers == 0} {
  global_route -end_incremental
  write_db $build/5_4_pad.odb
  file copy -force $build/5_2_eco.spef $build/5_4_pad.spef
  set summary [open $reports/pad.txt w]
  puts $summary [format "before: setup %.1f ps at ss, hold %.1f ps at ff, shift hold %.1f ps" $setup_before $hold_before $shift_before]
  puts $summary "nothing added: no endpoint under $pad_hold_margin_ps ps of hold with setup to spare, no load pin over $pad_slew_ps ps, endpoints left [dict size $hold_left]"
  close $summary
  puts [exec cat $reports/pad.txt]
  exit
}

# Legalize with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set legal [expr {![catch detailed_placement message]}]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {!$legal} {
  error "pad: the new cells found no room among the locked ones: $message"
}
check_placement

# The nets of the new cells take new guides and are routed; every other net
# keeps its guides and its wires
set touched {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
global_route -end_incremental -congestion_report_file $reports/pad_congestion.rpt
lassign [restore_guides $block $saved_guides $saved_pins $touched] guides_kept guides_new new_guides
puts "pad: $guides_kept nets keep their guides and wires, $guides_new take new ones"
set widened [widen_detoured_guides $block $new_guides $eco_detour_ratio $eco_detour_um $eco_detour_guide_layers]
# Nets with a pin on a cell that stands within pad_neighbour_um of a new
# cell are routed again too, along their own guides, since a new cell can
# take a neighbour's pin access: on run r23's swap database the router
# stopped in its first iteration on a scan enable pin beside new cells
# (DRT-1231, a pin without access point). A stop of that kind names the
# pin in the log; its net is routed again as well, in up to
# pad_route_tries tries.
proc destroy_net_wire {net} {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    return 1
  }
  return 0
}
set reroute {}
foreach name $new_guides {
  dict set reroute $name 1
}
set reach [expr {round($pad_neighbour_um * $dbu)}]
set new_boxes {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend new_boxes [$inst getBBox]
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach new_box $new_boxes {
    if {[$box xMin] < [$new_box xMax] + $reach && [$new_box xMin] - $reach < [$box xMax] &&
        [$box yMin] < [$new_box yMax] + $reach && [$new_box yMin] - $reach < [$box yMax]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
          dict set reroute [$net getName] 1
        }
      }
      break
    }
  }
}
set destroyed 0
foreach name [dict keys $reroute] {
  incr destroyed [destroy_net_wire [$block findNet $name]]
}
puts "pad: $destroyed nets routed again, [llength $new_guides] of them along new guides"
for {set try 1} {1} {incr try} {
  file delete $reports/pad_drc.rpt
  set log $reports/pad_route_$try.log
  utl::teeFileBegin $log
  set failed [catch {detailed_route -output_drc $reports/pad_drc.rpt -drc_report_iter_step 5 -verbose 1 -droute_end_iter $route_end_iteration} message]
  utl::teeFileEnd
  if {!$failed} {
    break
  }
  set found [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [exec cat $log]]
  set pins [lsort -unique [lmap {match pin} $found {set pin}]]
  if {$try >= $pad_route_tries || ![llength $pins]} {
    write_db $build/5_4_pad-failed.odb
    error "pad: detailed route stopped in try $try: $message"
  }
  foreach pin $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {\\ {}} $pin]]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      write_db $build/5_4_pad-failed.odb
      error "pad: the router names pin $pin, which the database does not hold"
    }
    incr destroyed [destroy_net_wire [$iterm getNet]]
    puts "pad: try $try stopped on $pin without access point, its net [[$iterm getNet] getName] is routed again"
  }
}
set violations 0
if {[file exists $reports/pad_drc.rpt]} {
  set violations [regexp -all -line {^violation type} [exec cat $reports/pad_drc.rpt]]
}
global_connect
check_supply_pins $block
if {$violations > 0} {
  write_db $build/5_4_pad-failed.odb
  error "pad: detailed route ended with $violations violations, see $reports/pad_drc.rpt"
}
set detours [check_routed_detours $block $eco_detour_ratio $eco_detour_um $reports/pad_detours.txt]
if {$detours > 0} {
  write_db $build/5_4_pad-failed.odb
  error "pad: $detours nets routed longer than $eco_detour_ratio times their half-perimeter plus $eco_detour_um um, see $reports/pad_detours.txt"
}
write_db $build/5_4_pad.odb

# Timing and slew with the new wires extracted
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/5_4_pad.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build/5_4_pad.spef
}
lassign [worst] setup_after hold_after shift_after
set slow_after [llength [slow_pins $pad_slew_ps]]
report_checks -scenes ff -path_delay min -group_path_count 10 -fields {slew capacitance fanout} > $reports/pad_hold.txt
set summary [open $reports/pad.txt w]
puts $summary [format "before: setup %.1f ps at ss, hold %.1f ps at ff, shift hold %.1f ps" $setup_before $hold_before $shift_before]
puts $summary [format "after:  setup %.1f ps at ss, hold %.1f ps at ff, shift hold %.1f ps, %d load pins over %.0f ps at ss" \
  $setup_after $hold_after $shift_after $slow_after $pad_slew_ps]
puts $summary "hold buffers $hold_buffers, slew buffers $slew_buffers, endpoints left [dict size $hold_left], nets routed again $destroyed ([llength $new_guides] along new guides, [llength $widened] over their pins' bounding box), router tries $try, router violations $violations"
close $summary
puts [exec cat $reports/pad.txt]
