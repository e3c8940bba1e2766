# Gateway skip ECO layout: last fixes on the routed and swapped database
#
# In run r25 the layout step put the eight gateway_skip flops where their
# logic is, 20 to 45 um from the clock leaf that they join (its buffer at
# the top row, beside their chain neighbours), two of them in the next
# channel. Sign-off then read 182 ps of clock slew at TT at their clock
# pins (limit 60 ps), 407 ps of slew at SS at two scan enables on the same
# long net (limit 320 ps), and -1.7 ps of hold at FF at an SRAM address pin
# whose route the ECO's route of every net had moved. The tree is frozen,
# so the flops can join no other buffer. This step moves the new flops to
# the middle of the base flops on their clock leaf and the buffers at their
# outputs to the middle between them and their loads, adds a hold buffer at
# each endpoint still under fix_hold_margin_ps at FF where setup at SS keeps
# fix_setup_keep_ps, and routes only the nets that it changed. It is not in
# the flow: in run r25 its route ended with 314 violations (eco/eco.mk gives
# its command).
source flow/settings.tcl
source flow/platform.tcl
source flow/eco_route.tcl
set build $::env(ECO_FLOW)
set reports $build/reports
file mkdir $reports

set fix_flops {u_front/u_predicate/gateway_skip*}
set fix_output_buffers {u_front/u_predicate/eco_split_*}
set fix_hold_margin_ps 2
set fix_hold_cell BUFx2_ASAP7_75t_R
set fix_setup_keep_ps 40
set fix_hold_limit 12
set fix_route_tries 4
set cell_limit 250

read_corners
foreach {corner tag} {ss SS ff FF} {
  foreach {group date} $platform_lib_groups {
    read_liberty -corner $corner [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_SLVT_${tag}_nldm_$date.lib*]
  }
}
read_db $build/6_final.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $platform_signal_layers -] -clock [join $platform_clock_layers -]
set_dont_use $platform_dont_use
set_placement_padding -global -right $platform_padding_sites
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
foreach corner {ss ff} {
  read_spef -corner $corner $build/6_final.spef
}

proc is_fill {inst} {
  global finish_fill_cells
  foreach name $finish_fill_cells {
    if {[string match $name* [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc snapshot {block} {
  set cells {}
  foreach inst [$block getInsts] {
    if {![is_fill $inst]} {
      dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
  }
  return $cells
}

# Cells added and moved against a snapshot
proc count_changes {block before} {
  set added 0
  set moved 0
  foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
      continue
    }
    set name [$inst getName]
    if {![dict exists $before $name]} {
      incr added
    } elseif {[lrange [dict get $before $name] 1 2] ne [$inst getLocation]} {
      incr moved
    }
  }
  list $added $moved
}

# Modes as the ECO layout switches them (eco/eco.tcl, read_eco_mode)
proc read_fix_mode {mode} {
  unset_path_exceptions -from [get_ports scan_en]
  read_mode $mode
  if {$mode eq "shift"} {
    # Reason: sign-off holds scan_en at 1 in shift mode, and capture mode times the same paths
    set_false_path -from [get_ports scan_en]
  }
}

proc slack_summary {} {
  set setup [sta::worst_slack -max -scene ss]
  set hold [sta::worst_slack -min -scene ff]
  set test_hold 1e9
  foreach mode {shift capture} {
    read_fix_mode $mode
    set test_hold [expr {min($test_hold, [sta::worst_slack -min -scene ff])}]
  }
  read_fix_mode func
  list $setup $hold $test_hold
}

# Worst slew at SS at the new flops' clock and scan enable pins
proc flop_slews {names} {
  set clock 0
  set enable 0
  foreach name $names {
    set clock [expr {max($clock, [get_property [get_pins $name/CLK] slew_max])}]
    set enable [expr {max($enable, [get_property [get_pins $name/SE] slew_max])}]
  }
  list $clock $enable
}

proc centre_of {points} {
  set x 0
  set y 0
  foreach point $points {
    lassign $point px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  list [expr {round($x / double([llength $points]))}] [expr {round($y / double([llength $points]))}]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match $fix_flops [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    lappend flops $inst
  }
}
if {[llength $flops] != 8} {
  error "fix: [llength $flops] cells match $fix_flops, not the ECO's eight flops"
}
set flop_names [lmap flop $flops {$flop getName}]
lassign [slack_summary] setup_before hold_before test_before
lassign [flop_slews $flop_names] clock_before enable_before
puts [format "fix: before, setup %.1f ps at ss, hold %.1f ps at ff, shift and capture hold %.1f ps; new flops' clock slew %.1f ps, scan enable slew %.1f ps at ss" \
  $setup_before $hold_before $test_before $clock_before $enable_before]

set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(ECO_BASE)
set base_cells [snapshot [[$base_db getChip] getBlock]]
set before [snapshot $block]
set saved_guides [save_guides $block]
set saved_pins [save_net_pins $block]

foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $route_congestion_iterations -allow_congestion
global_route -start_incremental
estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef -corner $corner $build/6_final.spef
}
remove_fillers

# The new flops go to the middle of the base flops on their clock leaf,
# which stand beside the leaf's buffer and the flops' chain neighbours
set leaf [[[lindex $flops 0] findITerm CLK] getNet]
foreach flop $flops {
  if {[[$flop findITerm CLK] getNet] ne $leaf} {
    error "fix: the new flops are on more than one clock net"
  }
}
set sinks {}
foreach iterm [$leaf getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [lsearch -exact $flops $inst] < 0 && [regexp {^SDF} [[$inst getMaster] getName]]} {
    lappend sinks [inst_centre $inst]
  }
}
lassign [centre_of $sinks] leaf_x leaf_y
puts [format "fix: %d base flops on %s, their middle at (%.1f, %.1f)" [llength $sinks] [$leaf getName] [expr {$leaf_x / double($dbu)}] [expr {$leaf_y / double($dbu)}]]
foreach flop $flops {
  $flop setLocation $leaf_x $leaf_y
  $flop setPlacementStatus PLACED
}

# Each buffer at a new flop's output goes to the middle between the flop and
# the buffer's loads
set buffers 0
foreach inst [$block getInsts] {
  if {![string match $fix_output_buffers [$inst getName]]} {
    continue
  }
  set points [list [list $leaf_x $leaf_y]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set loads {}
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend loads [inst_centre [$load getInst]]
        }
      }
      if {[llength $loads]} {
        lappend points [centre_of $loads]
      }
    }
  }
  lassign [centre_of $points] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr buffers
}
puts "fix: $buffers buffers at the new flops' outputs moved"

# Legalize the moved cells with every other cell locked
proc legalize {block movable} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $movable [$inst getName]] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set failed [catch {detailed_placement -max_displacement {100 100}} message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {$failed} {
    error "fix: the moved cells found no room among the locked ones: $message"
  }
}
set movable $flop_names
foreach inst [$block getInsts] {
  if {[string match $fix_output_buffers [$inst getName]]} {
    lappend movable [$inst getName]
  }
}
legalize $block $movable
foreach flop $flops {
  lassign [$flop getLocation] x y
  puts [format "fix: %s at (%.1f, %.1f)" [$flop getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
# The placement changed under the parasitics read before it (EST-0104 at
# the next insert_buffer): estimate again, read the extraction for the
# unchanged nets, and estimate the moved cells' nets from placement
estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef -corner $corner $build/6_final.spef
}
foreach inst [$block getInsts] {
  if {[lsearch -exact $movable [$inst getName]] >= 0} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        set sta_net [get_nets -quiet [$net getName]]
        if {[llength $sta_net]} {
          est::estimate_parasitic_net $sta_net
        }
      }
    }
  }
}
lassign [slack_summary] setup_moved hold_moved test_moved
lassign [flop_slews $flop_names] clock_moved enable_moved
puts [format "fix: flops moved, setup %.1f ps at ss, hold %.1f ps at ff, shift and capture hold %.1f ps; clock slew %.1f ps, scan enable slew %.1f ps at ss (estimated)" \
  $setup_moved $hold_moved $test_moved $clock_moved $enable_moved]

# Hold: a buffer in front of each endpoint under the margin in any mode
set hold_buffers 0
set hold_left {}
set pins {}
foreach mode {func shift capture} {
  read_fix_mode $mode
  foreach path [find_timing_paths -path_delay min -scenes ff -group_path_count 1000 -endpoint_path_count 1 -slack_max $fix_hold_margin_ps] {
    set pin [get_property $path endpoint]
    if {[$pin is_top_level_port]} {
      dict set hold_left [get_full_name $pin] [get_property $path slack]
      continue
    }
    set name [get_full_name $pin]
    if {![dict exists $pins $name] || [get_property $path slack] < [lindex [dict get $pins $name] 1]} {
      dict set pins $name [list $pin [get_property $path slack] $mode]
    }
  }
}
read_fix_mode func
if {[dict size $pins] > $fix_hold_limit} {
  error "fix: [dict size $pins] endpoints under $fix_hold_margin_ps ps of hold, more than $fix_hold_limit"
}
dict for {name item} $pins {
  lassign $item pin slack mode
  set setup [get_property $pin slack_max]
  if {$setup < $fix_setup_keep_ps} {
    dict set hold_left $name $slack
    puts [format "fix: %s at %.1f ps of hold in %s mode, left: setup %.1f ps" $name $slack $mode $setup]
    continue
  }
  lassign [inst_centre [sta::sta_to_db_inst [$pin instance]]] x y
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    # At a macro pin, which lies in the macro's halo where there are no
    # rows, the buffer starts at the net's driver, in the rows
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] != 1} {
      error "fix: the net at macro pin [get_full_name $pin] has [llength $drivers] drivers"
    }
    lassign [inst_centre [sta::sta_to_db_inst [[lindex $drivers 0] instance]]] x y
  }
  incr hold_buffers
  set feed [get_nets -of_objects $pin]
  insert_buffer -buffer_cell $fix_hold_cell -load_pins [list $pin] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name fix_hold_$hold_buffers -net_name fix_hold_net_$hold_buffers
  # The buffer may take its load's hierarchy in its name: find it as the
  # new driver of the pin's net
  set buffer_pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $buffer_pin] != 1} {
    error "fix: no single new driver at [get_full_name $pin] after insert_buffer"
  }
  set buffer [sta::sta_to_db_inst [$buffer_pin instance]]
  $buffer setPlacementStatus PLACED
  lappend movable [$buffer getName]
  est::estimate_parasitic_net $feed
  est::estimate_parasitic_net [get_nets -of_objects $pin]
  puts [format "fix: %s at %.1f ps of hold in %s mode, setup %.1f ps, buffer fix_hold_%d" $name $slack $mode $setup $hold_buffers]
}
if {$hold_buffers} {
  legalize $block $movable
}
check_placement

# Route the nets of the moved and new cells; every other net keeps its
# guides and its wires
set touched {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $movable [$inst getName]] < 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
global_route -end_incremental -congestion_report_file $reports/fix_congestion.rpt
lassign [restore_guides $block $saved_guides $saved_pins $touched] guides_kept guides_new new_guides
puts "fix: $guides_kept nets keep their guides and wires, $guides_new take new ones"
proc destroy_net_wire {net} {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    return 1
  }
  return 0
}
set destroyed 0
foreach name [lsort -unique [concat $new_guides [dict keys $touched]]] {
  incr destroyed [destroy_net_wire [$block findNet $name]]
}
puts "fix: $destroyed nets routed again"
for {set try 1} {1} {incr try} {
  file delete $reports/fix_drc.rpt
  set log $reports/fix_route_$try.log
  utl::teeFileBegin $log
  set failed [catch {detailed_route -output_drc $reports/fix_drc.rpt -drc_report_iter_step 5 -verbose 1 -droute_end_iter $route_end_iteration} message]
  utl::teeFileEnd
  if {!$failed} {
    break
  }
  set found [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [exec cat $log]]
  set pins [lsort -unique [lmap {match pin} $found {set pin}]]
  if {$try >= $fix_route_tries || ![llength $pins]} {
    write_db $build/6_fix-failed.odb
    error "fix: detailed route stopped in try $try: $message"
  }
  foreach pin $pins {
    # The router prints the instance name as the database holds it, with
    # its escapes; the pin name follows the last slash
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} [string range $pin 0 [expr {$split - 1}]]]]
    }
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$split + 1}] end]]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      write_db $build/6_fix-failed.odb
      error "fix: the router names pin $pin, which the database does not hold"
    }
    incr destroyed [destroy_net_wire [$iterm getNet]]
    puts "fix: try $try stopped on $pin without access point, its net [[$iterm getNet] getName] is routed again"
  }
}
set violations 0
if {[file exists $reports/fix_drc.rpt]} {
  set violations [regexp -all -line {^violation type} [exec cat $reports/fix_drc.rpt]]
}
if {$violations > 0} {
  write_db $build/6_fix-failed.odb
  error "fix: detailed route ended with $violations violations, see $reports/fix_drc.rpt"
}
set detours [check_routed_detours $block $eco_detour_ratio $eco_detour_um $reports/fix_detours.txt]
if {$detours > 0} {
  write_db $build/6_fix-failed.odb
  error "fix: $detours nets routed longer than $eco_detour_ratio times their half-perimeter plus $eco_detour_um um, see $reports/fix_detours.txt"
}

# Fill, supplies, and the count against the base
set fill_masters {}
foreach vt [concat $platform_vts SL] {
  foreach name $finish_fill_cells {
    lappend fill_masters $name$vt
  }
}
filler_placement $fill_masters
global_connect
check_supply_pins $block
check_placement
lassign [count_changes $block $base_cells] added moved
if {$added + $moved > $cell_limit} {
  write_db $build/6_fix-failed.odb
  error "fix: against the base, $added cells added and $moved moved, more than $cell_limit"
}
write_db $build/6_fix.odb
write_def $build/6_fix.def
write_verilog -remove_cells $fill_masters $build/6_fix.v

# Timing and slew with the new wires extracted
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_fix.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build/6_fix.spef
}
lassign [slack_summary] setup_after hold_after test_after
lassign [flop_slews $flop_names] clock_after enable_after
set summary [open $reports/eco_fix.txt w]
puts $summary [format "before: setup %.1f ps at ss, hold %.1f ps at ff, shift and capture hold %.1f ps; new flops' clock slew %.1f ps, scan enable slew %.1f ps at ss" \
  $setup_before $hold_before $test_before $clock_before $enable_before]
puts $summary [format "after:  setup %.1f ps at ss, hold %.1f ps at ff, shift and capture hold %.1f ps; new flops' clock slew %.1f ps, scan enable slew %.1f ps at ss" \
  $setup_after $hold_after $test_after $clock_after $enable_after]
puts $summary "new flops moved [llength $flops], output buffers moved $buffers, hold buffers $hold_buffers, endpoints left [dict size $hold_left], nets routed again $destroyed, router tries $try, router violations $violations; against the base, $added cells added, $moved moved"
close $summary
puts [exec cat $reports/eco_fix.txt]
