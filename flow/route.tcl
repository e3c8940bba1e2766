# Routing
source flow/settings.tcl
source flow/platform.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports
set step $::env(ROUTE_STEP)

read_corners
if {$step eq "global"} {
  read_db $build/4_cts.odb
} else {
  read_db $build/5_1_grt.odb
}
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $platform_signal_layers -] -clock [join $platform_clock_layers -]
set_dont_use $platform_dont_use
set_placement_padding -global -right $platform_padding_sites
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)

# Shift mode leaves scan_en free, since case analysis at 1 would stop every
# clock gate in the timer and leave the gated flops untimed

# Replace each chain of two or more hold buffers of route_hold_chain_buffer,
# each but the last driving only the next, by delay cells of about the same
# delay at FF: as many of the slowest as fit, and then the smallest that
# covers the rest, unless the rest is under route_hold_chain_shortfall_ps,
# which the repair after this leaves to a buffer where it is still needed.
# route_hold_chain_cells lists each delay cell with its delay at FF and at
# SS in ps, slowest first. The delay cells are slower at SS for their delay
# at FF than the buffer, so a chain is replaced only where the setup slack
# at SS at its output, less the delay that the cells add there, keeps
# route_hold_chain_setup_keep_ps. Returns the chains replaced, the buffers
# removed, the cells added and the chains kept for setup.
proc merge_hold_chains {block} {
  global route_hold_chain_buffer route_hold_chain_buffer_ps route_hold_chain_cells
  global route_hold_chain_shortfall_ps route_hold_chain_setup_keep_ps
  set db [ord::get_db]
  set holds {}
  foreach inst [$block getInsts] {
    if {[string match hold* [lindex [split [$inst getName] /] end]] && [[$inst getMaster] getName] eq $route_hold_chain_buffer} {
      dict set holds [$inst getName] $inst
    }
  }
  lassign $route_hold_chain_buffer_ps buffer_ff buffer_ss
  # The hold buffer that a hold buffer's output drives alone, if any
  proc next_link {inst holds} {
    set net [[$inst findITerm Y] getNet]
    if {[llength [$net getBTerms]]} {
      return ""
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    if {[llength $loads] != 1} {
      return ""
    }
    set load [[lindex $loads 0] getInst]
    if {[dict exists $holds [$load getName]]} {
      return $load
    }
    return ""
  }
  set followers {}
  dict for {name inst} $holds {
    set next [next_link $inst $holds]
    if {$next ne ""} {
      dict set followers [$next getName] 1
    }
  }
  # Each chain with its cells and the setup slack at its output, all read
  # before the first change
  set plans {}
  set kept 0
  dict for {name inst} $holds {
    if {[dict exists $followers $name]} {
      continue
    }
    set chain [list $inst]
    while {[set next [next_link [lindex $chain end] $holds]] ne ""} {
      lappend chain $next
    }
    if {[llength $chain] < 2} {
      continue
    }
    set rest [expr {[llength $chain] * $buffer_ff}]
    set cells {}
    set added_ss [expr {-[llength $chain] * $buffer_ss}]
    lassign [lindex $route_hold_chain_cells 0] slowest slowest_ff slowest_ss
    while {$rest >= $slowest_ff - $route_hold_chain_shortfall_ps} {
      lappend cells $slowest
      set rest [expr {$rest - $slowest_ff}]
      set added_ss [expr {$added_ss + $slowest_ss}]
    }
    if {$rest > $route_hold_chain_shortfall_ps} {
      foreach item [lreverse $route_hold_chain_cells] {
        lassign $item cell cell_ff cell_ss
        if {$cell_ff >= $rest - $route_hold_chain_shortfall_ps} {
          lappend cells $cell
          set added_ss [expr {$added_ss + $cell_ss}]
          break
        }
      }
    }
    set output_pin [get_pins -quiet "[[lindex $chain end] getName]/Y"]
    if {[llength $output_pin] != 1} {
      error "merge_hold_chains: no timing pin for [[lindex $chain end] getName]/Y"
    }
    set setup [get_property $output_pin slack_max]
    if {$setup - $added_ss < $route_hold_chain_setup_keep_ps} {
      incr kept
      continue
    }
    lappend plans [list $chain $cells]
  }
  set chains 0
  set removed 0
  set added 0
  foreach plan $plans {
    lassign $plan chain cells
    set input [[[lindex $chain 0] findITerm A] getNet]
    set output [[[lindex $chain end] findITerm Y] getNet]
    set places [lmap buffer $chain {$buffer getLocation}]
    set inner [lmap buffer [lrange $chain 0 end-1] {[$buffer findITerm Y] getNet}]
    foreach buffer $chain {
      odb::dbInst_destroy $buffer
    }
    foreach net $inner {
      odb::dbNet_destroy $net
    }
    incr removed [llength $chain]
    incr chains
    set feed $input
    for {set index 0} {$index < [llength $cells]} {incr index} {
      incr added
      set new [odb::dbInst_create $block [$db findMaster [lindex $cells $index]] hold_chain_$added]
      lassign [lindex $places [expr {min($index, [llength $places] - 1)}]] x y
      $new setLocation $x $y
      $new setPlacementStatus PLACED
      [$new findITerm A] connect $feed
      if {$index == [llength $cells] - 1} {
        [$new findITerm Y] connect $output
      } else {
        set feed [odb::dbNet_create $block hold_chain_net_$added]
        [$new findITerm Y] connect $feed
      }
    }
  }
  return [list $chains $removed $added $kept]
}

# Write the timing and the cells added into the step's summary
proc report_step {summary_file header} {
  global reports cells_before block shift_hold
  set summary [open $summary_file w]
  puts $summary $header
  puts $summary [format "worst setup slack at ss %.1f ps, total %.1f ps" [sta::worst_slack -max -scene ss] [sta::total_negative_slack -max -scene ss]]
  puts $summary [format "worst hold slack at ff %.1f ps, total %.1f ps" [sta::worst_slack -min -scene ff] [sta::total_negative_slack -min -scene ff]]
  puts $summary [format "shift and capture mode hold at ff %.1f ps" $shift_hold]
  puts $summary "cells added [expr {[llength [$block getInsts]] - $cells_before}], cells in all [llength [$block getInsts]]"
  close $summary
}

if {$step eq "global"} {
  # Global route, stopping on any overflow
  foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  if {[catch {global_route -congestion_iterations $route_congestion_iterations -congestion_report_file $reports/route_congestion.rpt -verbose} message]} {
    write_db $build/5_1_grt-failed.odb
    error "global route overflows, see $reports/route_congestion.rpt: $message"
  }

  # Repair setup and hold with the global routes' parasitics, then route the
  # nets that repair and legalization changed
  estimate_parasitics -global_routing
  repair_design
  repair_timing -setup -setup_margin $route_setup_margin
  repair_timing -hold -hold_margin $route_hold_margin
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt

  # Hold in the test modes, the chains in shift and the reset inputs, which
  # the test modes time into their synchronizers' first flops
  estimate_parasitics -global_routing
  foreach mode {shift capture} {
    read_mode $mode
    repair_timing -hold -hold_margin $route_hold_margin
  }
  read_mode func


  # The test modes' hold buffers are placed without sight of functional
  # setup, and the hold buffers of either mode without sight of the clock
  # gates' enable checks, which cost 54.6 ps of setup in run r07. Repair
  # functional setup and hold once more.
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $route_setup_margin
  repair_timing -hold -hold_margin $route_hold_margin
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/route_congestion_shift.rpt

  # Chains of hold buffers become delay cells, and the nets they change are
  # routed. No repair follows in this stage: after these edits, which are
  # made in the database, the next repair_timing stopped on EST-0104
  # (inconsistent parasitics state) in run r24's first try. Where a chain
  # came out short, the timing ECO stage repairs hold on the routed wires.
  estimate_parasitics -global_routing
  global_route -start_incremental
  lassign [merge_hold_chains $block] merged_chains merged_buffers merged_cells merge_kept
  puts "route: $merged_chains hold buffer chains of $merged_buffers buffers replaced by $merged_cells delay cells, $merge_kept chains kept for setup"
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/route_congestion_merge.rpt

  # Timing with the global routes' parasitics
  estimate_parasitics -global_routing
  set shift_hold 1e9
  foreach mode {shift capture} {
    read_mode $mode
    set shift_hold [expr {min($shift_hold, [sta::worst_slack -min -scene ff])}]
    report_checks -scenes ff -path_delay min -group_path_count 5 > $reports/route_global_${mode}_hold.txt
  }
  read_mode func

  check_placement
  global_connect
  check_supply_pins $block
  write_db $build/5_1_grt.odb

  report_checks -scenes ss -path_delay max -group_path_count 10 -fields {slew capacitance fanout} > $reports/route_global_setup.txt
  report_checks -scenes ff -path_delay min -group_path_count 10 -fields {slew capacitance fanout} > $reports/route_global_hold.txt
  report_step $reports/route_global.txt "global route, parasitics from the global routes"
  puts [exec cat $reports/route_global.txt]
  exit
}

# Detailed route, signal nets on the platform's signal layers only, which
# set_routing_layers gave above. The router runs until it has no violations
# or has run route_end_iteration iterations. make stops the stage after
# route_minutes.
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 5 -verbose 1 -droute_end_iter $route_end_iteration
# The technology LEF has no antenna rules, so this counts nothing unless
# the LEF changes. Its count goes into the summary.
set antennas [check_antennas -report_file $reports/route_antennas.txt]
set violations 0
if {[file exists $reports/route_drc.rpt]} {
  set violations [regexp -all -line {^violation type} [exec cat $reports/route_drc.rpt]]
}
global_connect
check_supply_pins $block

# A route with violations fails the stage, and its database is kept apart
# for diagnosis
if {$violations > 0} {
  write_db $build/5_route-failed.odb
  error "detailed route ended with $violations violations, see $reports/route_drc.rpt"
}

# Write the database before extraction, which drops the router's patches
write_db $build/5_route.odb

# Timing with extracted parasitics, read back for each corner, in both
# modes. A failure here is reported and keeps the routed database, which
# took the longest of any step to make.
proc report_routed {} {
  global build reports platform_dir shift_hold violations antennas
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build/5_route.spef
  foreach corner {ss ff} {
    read_spef -corner $corner $build/5_route.spef
  }
  set shift_hold 1e9
  foreach mode {shift capture} {
    read_mode $mode
    set shift_hold [expr {min($shift_hold, [sta::worst_slack -min -scene ff])}]
    report_checks -scenes ff -path_delay min -group_path_count 5 > $reports/route_${mode}_hold.txt
  }
  read_mode func
  report_checks -scenes ss -path_delay max -group_path_count 10 -fields {slew capacitance fanout} > $reports/route_setup.txt
  report_checks -scenes ff -path_delay min -group_path_count 10 -fields {slew capacitance fanout} > $reports/route_hold.txt
  report_step $reports/route.txt "detailed route, extracted parasitics, $violations router violations, $antennas antenna violations"
}
if {[catch report_routed message]} {
  set summary [open $reports/route.txt w]
  puts $summary "detailed route, $violations router violations, $antennas antenna violations, timing not reported: $message"
  close $summary
}
puts [exec cat $reports/route.txt]
