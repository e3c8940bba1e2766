# Floorplan
source flow/settings.tcl
source flow/platform.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports

read_verilog $build/1_synth.v
link_design $platform_top
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Sort the synthesized cells into channels and units
set channel_names [lsort -unique [dict keys $floorplan_logic]]
foreach channel $channel_names {
  set channel_area($channel) 0.0
}
set synth_area 0.0
set scan_growth 0.0
set unit_cells {}
set unit_area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
  set synth_area [expr {$synth_area + $area}]
  set home ""
  foreach {channel pattern} $floorplan_logic {
    if {[regexp -- $pattern [$inst getName]]} {
      set home $channel
      break
    }
  }
  if {$home eq ""} {
    error "[$inst getName] matches no channel in floorplan_logic"
  }
  set channel_area($home) [expr {$channel_area($home) + $area}]

  # Unit of the cell, with generate indices folded
  set unit [join [lrange [split [regsub -all {\\\[[0-9]+\\\]} [$inst getName] {[*]}] /] 0 end-1] /]
  set unit [join [lrange [split $unit /] 0 1] /]
  if {$unit eq ""} {
    set unit top
  }
  dict incr unit_cells $unit
  if {![dict exists $unit_area $unit]} {
    dict set unit_area $unit 0.0
  }
  dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]

  # Area that the scan twin adds
  foreach {plain twin} $scan_twins {
    if {[string match ${plain}_* [$master getName]]} {
      set twin_master [$db findMaster [string map [list $plain $twin] [$master getName]]]
      set twin_area [expr {[$twin_master getWidth] * [$twin_master getHeight] / double($micron * $micron)}]
      set scan_growth [expr {$scan_growth + $twin_area - $area}]
    }
  }
}
set expected_area [expr {$synth_area * (1.0 + $floorplan_growth) + $scan_growth}]
puts [format "floorplan: %.1f um2 synthesized, %.1f um2 expected after scan and repair" $synth_area $expected_area]

# Size the macro columns, each with a halo on both sides
set columns [lsort -unique -integer [lmap {pattern column tier orientation} $floorplan_macros {set column}]]
foreach column $columns {
  set column_width($column) 0.0
  foreach tier {north south} {
    set tier_width($column,$tier) 0.0
    set tier_height($column,$tier) 0.0
  }
}
foreach {pattern column tier orientation} $floorplan_macros {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp -- $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro pattern $pattern matches [llength $found] macros"
  }
  set macro_inst($pattern) [lindex $found 0]
  set master [[lindex $found 0] getMaster]
  set macro_width [expr {[$master getWidth] / double($micron)}]
  set macro_height [expr {[$master getHeight] / double($micron)}]
  set tier_width($column,$tier) [expr {$tier_width($column,$tier) + $macro_width}]
  set tier_height($column,$tier) [expr {max($tier_height($column,$tier), $macro_height)}]
  set column_width($column) [expr {max($column_width($column), $tier_width($column,$tier))}]
}
foreach lib [$db getLibs] {
  if {[set site [$lib findSite $platform_site]] ne "NULL"} {
    break
  }
}
set row_height [expr {[$site getHeight] / double($micron)}]
set site_width [expr {[$site getWidth] / double($micron)}]

# Solve the outline for the utilization and aspect, unless floorplan_core
# fixes it. Each tier of a column blocks its macros and halos, the rows
# between the tiers stay free.
set free_area [expr {$expected_area / $floorplan_utilization}]
set blocked_area 0.0
set blocked_width 0.0
set tallest 0.0
foreach column $columns {
  set stack [expr {$tier_height($column,north) + $tier_height($column,south)}]
  set blocked_area [expr {$blocked_area + ($column_width($column) + 2 * $floorplan_halo) * ($stack + 2 * $floorplan_halo)}]
  set blocked_width [expr {$blocked_width + $column_width($column) + 2 * $floorplan_halo}]
  set tallest [expr {max($tallest, $stack)}]
}
if {[llength $floorplan_core]} {
  # A fixed core, in whole sites and rows: the channels share what the
  # columns, each rounded up to a site, and their halos leave of its width
  lassign $floorplan_core core_width core_height
  set core_sites [expr {round($core_width / $site_width)}]
  set height [expr {round($core_height / $row_height) * $row_height}]
  if {abs($core_sites * $site_width - $core_width) > 1e-6 || abs($height - $core_height) > 1e-6} {
    error "floorplan_core $floorplan_core is not whole sites of $site_width um and rows of $row_height um"
  }
  if {$height < $tallest} {
    error "floorplan_core is lower than the tallest macro column ($tallest um)"
  }
  set column_sites 0
  foreach column $columns {
    incr column_sites [expr {int(ceil($column_width($column) / $site_width - 1e-9))}]
  }
  set channels_width [expr {($core_sites - $column_sites) * $site_width - 2 * [llength $columns] * $floorplan_halo}]
} else {
  set core_sites 0
  set height [expr {sqrt(($free_area + $blocked_area) / $floorplan_aspect)}]
  set height [expr {max($height, $floorplan_min_core_height, $tallest)}]
  set height [expr {ceil($height / $row_height) * $row_height}]
  set channels_width [expr {($free_area + $blocked_area) / $height - $blocked_width}]
}
set bridge_area [expr {$blocked_width * $height - $blocked_area}]

# Share the channels' width by the area that each holds on the final
# database (floorplan_channel_final, measured), or else by the synthesized
# logic that lives in each, with a floor for a channel that holds little
foreach channel $channel_names {
  if {[dict exists $floorplan_channel_final $channel]} {
    set share_area($channel) [dict get $floorplan_channel_final $channel]
  } elseif {[dict size $floorplan_channel_final] == 0} {
    set share_area($channel) $channel_area($channel)
  } else {
    error "floorplan_channel_final has no area for channel $channel"
  }
}
set logic_area 0.0
foreach channel $channel_names {
  set logic_area [expr {$logic_area + $share_area($channel)}]
}
set small {}
set shared_area $logic_area
foreach channel $channel_names {
  if {$channels_width * $share_area($channel) / $logic_area < $floorplan_min_channel} {
    lappend small $channel
    set shared_area [expr {$shared_area - $share_area($channel)}]
  }
}
set shared_width [expr {$channels_width - [llength $small] * $floorplan_min_channel}]
set last [lindex $channel_names end]
foreach channel $channel_names {
  if {$channel in $small} {
    set rows_width $floorplan_min_channel
  } else {
    set rows_width [expr {$shared_width * $share_area($channel) / $shared_area}]
  }
  set halos [expr {$channel in [list [lindex $channel_names 0] $last] ? 1 : 2}]
  set channel_width($channel) [expr {($rows_width + $halos * $floorplan_halo) / $site_width}]
  set channel_density($channel) [expr {$share_area($channel) / $logic_area * $expected_area / ($rows_width * $height)}]
  if {$channel_density($channel) > $floorplan_channel_density} {
    error [format "channel %s would be %.0f%% full" $channel [expr {100 * $channel_density($channel)}]]
  }
}

# Whole sites: each channel takes its nearest whole number, and the widest
# channel gives or takes what that rounding added, so that the channels
# together are the solved width rounded down to a site
set total_sites 0.0
set widest [lindex $channel_names 0]
foreach channel $channel_names {
  set total_sites [expr {$total_sites + $channel_width($channel)}]
  if {$channel_width($channel) > $channel_width($widest)} {
    set widest $channel
  }
}
set rounded_sites 0
foreach channel $channel_names {
  set channel_width($channel) [expr {round($channel_width($channel))}]
  incr rounded_sites $channel_width($channel)
}
if {$core_sites} {
  set column_sites 0
  foreach column $columns {
    incr column_sites [expr {int(ceil($column_width($column) / $site_width - 1e-9))}]
  }
  incr channel_width($widest) [expr {$core_sites - $column_sites - $rounded_sites}]
} else {
  incr channel_width($widest) [expr {int(floor($total_sites)) - $rounded_sites}]
}
foreach channel $channel_names {
  set channel_width($channel) [expr {$channel_width($channel) * $site_width}]
}

# Lay out channels and columns west to east, inside a margin that keeps the
# outer rails and their vias within the die
lassign $floorplan_core_offset core_x core_y
set x $core_x
set index 0
foreach channel $channel_names {
  set channel_x($channel) $x
  set x [expr {$x + $channel_width($channel)}]
  if {$index < [llength $columns]} {
    set column [lindex $columns $index]
    set column_x($column) $x
    set x [expr {ceil(($x + $column_width($column)) / $site_width) * $site_width}]
  }
  incr index
}
set width [expr {$x - $core_x}]
if {$core_sites && abs($width - $core_sites * $site_width) > 1e-6} {
  error [format "floorplan: core width %.3f um, floorplan_core asks for %.3f um" $width [expr {$core_sites * $site_width}]]
}
puts [format "floorplan: core %.3f x %.3f um, aspect %.2f" $width $height [expr {$width / $height}]]

set die_width [expr {$width + 2 * $core_x}]
set die_height [expr {$height + 2 * $core_y}]
initialize_floorplan -site $platform_site -die_area [list 0 0 $die_width $die_height] -core_area [list $core_x $core_y [expr {$core_x + $width}] [expr {$core_y + $height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Place macros by query, pins toward their channel, on the M4 track grid
set m4_pitch [expr {[[[$db getTech] findLayer M4] getPitchY] / double($micron)}]
foreach {pattern column tier orientation} $floorplan_macros {
  set inst $macro_inst($pattern)
  set master [$inst getMaster]
  set macro_width [expr {[$master getWidth] / double($micron)}]
  set macro_height [expr {[$master getHeight] / double($micron)}]
  if {$orientation eq "R0"} {
    set macro_x $column_x($column)
  } else {
    set macro_x [expr {$column_x($column) + $column_width($column) - $macro_width}]
  }
  if {$tier eq "south"} {
    set macro_y [expr {ceil($core_y / $m4_pitch) * $m4_pitch}]
  } else {
    set macro_y [expr {floor(($core_y + $height - $macro_height) / $m4_pitch) * $m4_pitch}]
  }
  $inst setOrient $orientation
  $inst setLocation [expr {round($macro_x * $micron)}] [expr {round($macro_y * $micron)}]
  $inst setPlacementStatus PLACED
}

# Check every macro: inside the core, on the grid, clear of the others
set core [$block getCoreArea]
set m4_first [lindex [[$block findTrackGrid [[$db getTech] findLayer M4]] getGridY] 0]
set macros [lmap {pattern column tier orientation} $floorplan_macros {set macro_inst($pattern)}]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] lies outside the core"
  }
  set pin_box [lindex [[lindex [[lindex [[$inst getMaster] getMTerms] 0] getMPins] 0] getGeometry] 0]
  set pin_y [expr {[$box yMin] + ([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {($pin_y - $m4_first) % round($m4_pitch * $micron) != 0} {
    error "macro [$inst getName] has its pins off the M4 tracks"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macro [$inst getName] overlaps [$other getName]"
    }
  }
  # FIRM is the database's word for FIXED
  $inst setPlacementStatus FIRM
}

# Halos around the macros
foreach inst $macros {
  set box [$inst getBBox]
  set halo [expr {round($floorplan_halo * $micron)}]
  odb::dbBlockage_create $block [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
    [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
}
cut_rows -halo_width_x $floorplan_halo -halo_width_y $floorplan_halo

# Taps and end caps
set tap TAPCELL_ASAP7_75t_[lindex $platform_vts 0]
tapcell -distance $floorplan_tap_distance -tapcell_master $tap -endcap_master $tap

# Header pins in container order, inputs west and outputs east at equal
# heights, so that abutting stages line up
set header_ports {valid}
for {set i 0} {$i < 6} {incr i} {
  lappend header_ports "table\[$i\]"
}
for {set i 0} {$i < 384} {incr i} {
  lappend header_ports "data\[$i\]"
}
set side_layer [[$db getTech] findLayer $floorplan_pin_layer_west_east]
set side_pitch [expr {[$side_layer getPitchY] / double($micron)}]
set side_width [expr {[$side_layer getWidth] / double($micron)}]
set side_first [expr {[lindex [[$block findTrackGrid $side_layer] getGridY] 0] / double($micron)}]
set tracks [expr {floor(($die_height - 2 * $floorplan_pin_margin) / $side_pitch / [llength $header_ports])}]
set step [expr {$tracks * $side_pitch}]
set y [expr {$side_first + floor(($die_height - $floorplan_pin_margin - $side_first) / $side_pitch) * $side_pitch}]
# place_pin centres a pin on its location, so each pin's centre stands half
# its length inside the edge, to keep the pin inside the die
set inset [expr {$floorplan_pin_length / 2}]
foreach port $header_ports {
  place_pin -pin_name hdr_in_$port -layer $floorplan_pin_layer_west_east -location [list $inset $y] -pin_size [list $floorplan_pin_length $side_width]
  place_pin -pin_name hdr_out_$port -layer $floorplan_pin_layer_west_east -location [list [expr {$die_width - $inset}] $y] -pin_size [list $floorplan_pin_length $side_width]
  set y [expr {$y - $step}]
}

# North pins, clock at the middle, inputs west of it and outputs east
set north_layer [[$db getTech] findLayer $floorplan_pin_layer_north]
set north_pitch [expr {[$north_layer getPitchX] / double($micron)}]
set north_width [expr {[$north_layer getWidth] / double($micron)}]
set north_first [expr {[lindex [[$block findTrackGrid $north_layer] getGridX] 0] / double($micron)}]
set step [expr {round($floorplan_north_pin_pitch / $north_pitch) * $north_pitch}]
set middle [expr {$north_first + round(($die_width / 2 - $north_first) / $north_pitch) * $north_pitch}]
place_pin -pin_name clk -layer $floorplan_pin_layer_north -location [list $middle [expr {$die_height - $inset}]] -pin_size [list $north_width $floorplan_pin_length]
set west_ports {ring_clk rst_n ring_rst_n ring_in_valid ring_in_first}
for {set i 0} {$i < 32} {incr i} {
  lappend west_ports "ring_in_data\[$i\]"
}
lappend west_ports test_mode scan_en
for {set i 0} {$i < 17} {incr i} {
  lappend west_ports "scan_in\[$i\]"
}
set east_ports {ring_out_valid ring_out_first}
for {set i 0} {$i < 32} {incr i} {
  lappend east_ports "ring_out_data\[$i\]"
}
for {set i 0} {$i < 17} {incr i} {
  lappend east_ports "scan_out\[$i\]"
}
set x [expr {$middle - $step}]
foreach port $west_ports {
  place_pin -pin_name $port -layer $floorplan_pin_layer_north -location [list $x [expr {$die_height - $inset}]] -pin_size [list $north_width $floorplan_pin_length]
  set x [expr {$x - $step}]
}
set x [expr {$middle + $step}]
foreach port $east_ports {
  place_pin -pin_name $port -layer $floorplan_pin_layer_north -location [list $x [expr {$die_height - $inset}]] -pin_size [list $north_width $floorplan_pin_length]
  set x [expr {$x + $step}]
}

# Check that every port has its pin, inside the die
set die [$block getDieArea]
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$term getName] has no pin"
  }
  set box [$term getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    error "the pin of port [$term getName] reaches outside the die"
  }
}

# Power grid, with pins on the M7 straps
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins M7
add_pdn_stripe -grid core -layer M1 -width $floorplan_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $floorplan_rail_width -followpins
foreach {layer settings} [list M5 $floorplan_m5_strap M6 $floorplan_m6_strap M7 $floorplan_m7_strap] {
  lassign $settings strap_width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $strap_width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the M6 to M7 cuts apart, since pdngen's default array breaks the V6
# spacing rule, which only sign-off's deck sees
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $floorplan_m6_m7_cut_pitch

# Macro supply pins on M4 join the M5 straps that cross them
define_pdn_grid -name macros -macro -default -halo [lrepeat 4 $floorplan_halo]
add_pdn_connect -grid macros -layers {M4 M5}
pdngen

# Check every supply pin and net, and fail on an unconnected shape
check_supply_pins $block
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Report the outline and the channels
set row_area 0.0
foreach row [$block getRows] {
  set row_area [expr {$row_area + [[$row getBBox] dx] * [[$row getBBox] dy] / double($micron * $micron)}]
}
set report [open $reports/floorplan.txt w]
puts $report [format "core %.3f x %.3f um, aspect %.2f, die %.3f x %.3f um" $width $height [expr {$width / $height}] $die_width $die_height]
puts $report [format "standard cells %.1f um2 synthesized, %.1f um2 more as scan flops, %.1f um2 expected placed" $synth_area $scan_growth $expected_area]
puts $report [format "core less macros and halos %.1f um2, of it %.1f um2 between the tiers, rows %.1f um2" \
  [expr {$width * $height - $blocked_area}] $bridge_area $row_area]
puts $report [format "utilization expected %.1f%%" [expr {100 * $expected_area / ($width * $height - $blocked_area)}]]
puts $report "channel  width_um  synthesized_um2  shared_by_um2  expected_density"
foreach channel $channel_names {
  puts $report [format "%-7s %9.3f %16.1f %13.1f %16.1f%%" $channel $channel_width($channel) $channel_area($channel) $share_area($channel) [expr {100 * $channel_density($channel)}]]
}
close $report
puts [exec cat $reports/floorplan.txt]

set report [open $reports/synth_units.txt w]
puts $report "   cells  area_um2  unit"
foreach unit [lsort [dict keys $unit_cells]] {
  puts $report [format "%8d %9.1f  %s" [dict get $unit_cells $unit] [dict get $unit_area $unit] $unit]
}
puts $report [format "%8d %9.1f  total" [tcl::mathop::+ {*}[dict values $unit_cells]] $synth_area]
close $report

write_db $build/2_floorplan.odb
