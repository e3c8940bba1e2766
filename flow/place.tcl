# Placement
source flow/settings.tcl
source flow/platform.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports

read_corners
read_db $build/3_1_global.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $platform_signal_layers -] -clock [join $platform_clock_layers -]
set_dont_use $platform_dont_use

read_constraints $::env(FLOW_SDC)
set_placement_padding -global -right $platform_padding_sites

# Tie cells beside their loads
set tie_vt [lindex $platform_vts 0]
repair_tie_fanout TIEHIx1_ASAP7_75t_$tie_vt/H
repair_tie_fanout TIELOx1_ASAP7_75t_$tie_vt/L

# Port buffers, electrical repair and legal placement. Case analysis holds
# scan_en constant, which hides its net from repair_design, so it is lifted
# for these steps alone to get the scan enable buffered.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]

# Buffer every port that switches, so that each pin sees one cell of known
# drive and load. test_mode is static in every mode and keeps its case.
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# Setup repair at the slow corner. Hold waits for the clock tree, since with
# ideal clocks every register-to-register link with no logic between looks
# short and would take buffers that the tree's real arrivals don't need.
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
check_placement

# Connect the supplies of the new cells
global_connect
set block [ord::get_db_block]
check_supply_pins $block

write_db $build/3_place.odb

# Timing at both corners
estimate_parasitics -placement
report_checks -scenes ss -path_delay max -group_path_count 10 -fields {slew capacitance fanout} > $reports/place_setup.txt
report_checks -scenes ff -path_delay min -group_path_count 10 -fields {slew capacitance fanout} > $reports/place_hold.txt
report_checks -scenes ss -path_delay max -group_path_count 10 -format end >> $reports/place_setup.txt
report_checks -scenes ff -path_delay min -group_path_count 10 -format end >> $reports/place_hold.txt
set summary [open $reports/place.txt w]
puts $summary [format "worst setup slack at ss %.1f ps, total %.1f ps" [sta::worst_slack -max -scene ss] [sta::total_negative_slack -max -scene ss]]
puts $summary [format "worst hold slack at ff %.1f ps, total %.1f ps" [sta::worst_slack -min -scene ff] [sta::total_negative_slack -min -scene ff]]

# Cells and utilization
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($micron * $micron)}]
set cells 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set row_area [expr {$row_area + [[$row getBBox] dx] * [[$row getBBox] dy] / double($micron * $micron)}]
}
puts $summary [format "placed cells %d, %.1f um2, taps %.1f um2, macros %.1f um2" $cells $cell_area $tap_area $macro_area]
puts $summary [format "utilization %.1f%% of the core less macros and halos, %.1f%% of the core with taps and macros" \
  [expr {100 * $cell_area / $row_area}] [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]

# Density of each channel between the macro columns and their halos, and of
# the rows between the tiers of each column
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
set regions {}
set x [$core xMin]
set index 0
foreach column $columns {
  lappend regions C$index $x [lindex $column 0] column[incr index] {*}$column
  set x [lindex $column 1]
}
lappend regions C$index $x [$core xMax]
foreach {region x0 x1} $regions {
  set used($region) 0.0
  set free($region) 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set overlap [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
    if {$overlap > 0} {
      set free($region) [expr {$free($region) + $overlap * [$box dy] / double($micron * $micron)}]
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set box [$inst getBBox]
  set center [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach {region x0 x1} $regions {
    if {$center >= $x0 && $center < $x1} {
      set used($region) [expr {$used($region) + [$master getWidth] * [$master getHeight] / double($micron * $micron)}]
      break
    }
  }
}
puts $summary "region  from_um  to_um  cells_um2  rows_um2  density"
foreach {region x0 x1} $regions {
  puts $summary [format "%-7s %7.2f %6.2f %10.1f %9.1f %7.1f%%" $region [expr {$x0 / double($micron)}] [expr {$x1 / double($micron)}] \
    $used($region) $free($region) [expr {$free($region) > 0 ? 100 * $used($region) / $free($region) : 0}]]
}
close $summary
puts [exec cat $reports/place.txt]

# Estimate congestion with a global route that is not kept
global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt
