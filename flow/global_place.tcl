# Global placement
source flow/settings.tcl
source flow/platform.tcl
set build $::env(FLOW_BUILD)

read_corners
read_db $build/2_scan.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $platform_signal_layers -] -clock [join $platform_clock_layers -]
set_dont_use $platform_dont_use

read_constraints $::env(FLOW_SDC)
set_placement_padding -global -right $platform_padding_sites

# Channels between the merged keep-out spans of the macros, west to east,
# as check-floorplan counts them
set block [ord::get_db_block]
set core [$block getCoreArea]
set spans {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  # Only the macros' keep-outs may make a channel's edge: a blockage that
  # covers no macro would rename the channels east of it
  set covers 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set macro [$inst getBBox]
    if {[$macro xMin] >= [$box xMin] && [$macro xMax] <= [$box xMax] &&
        [$macro yMin] >= [$box yMin] && [$macro yMax] <= [$box yMax]} {
      set covers 1
      break
    }
  }
  if {!$covers} {
    error "global_place: blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax] covers no macro"
  }
  lappend spans [list [$box xMin] [$box xMax]]
}
set merged {}
foreach span [lsort -integer -index 0 $spans] {
  lassign $span x0 x1
  if {[llength $merged] && $x0 <= [lindex $merged end 1]} {
    lset merged end 1 [expr {max([lindex $merged end 1], $x1)}]
  } else {
    lappend merged [list $x0 $x1]
  }
}
set x [$core xMin]
set index 0
foreach span $merged {
  set channel_span(C$index) [list $x [lindex $span 0]]
  set x [lindex $span 1]
  incr index
}
set channel_span(C$index) [list $x [$core xMax]]
# Four macro columns leave five channels, C0 to C4
if {$index != 4} {
  error "global_place: the macro keep-outs leave [expr {$index + 1}] channels, not 5"
}

# A partial blockage over each channel named in place_channel_max_density
# keeps room for the cells that come after placement, and is removed once
# global placement is done
set partials {}
foreach {channel percent} $place_channel_max_density {
  if {![info exists channel_span($channel)]} {
    error "place_channel_max_density names $channel, which is not a channel"
  }
  lassign $channel_span($channel) x0 x1
  set partial [odb::dbBlockage_create $block $x0 [$core yMin] $x1 [$core yMax]]
  $partial setMaxDensity $percent
  lappend partials $partial
  puts [format "global_place: channel %s, %.3f to %.3f um, at most %s%% placed" $channel \
    [expr {$x0 / double([$block getDbUnitsPerMicron])}] [expr {$x1 / double([$block getDbUnitsPerMicron])}] $percent]
}

# Global placement
global_placement -timing_driven -routability_driven -density $place_density -pad_right $platform_padding_sites
foreach partial $partials {
  odb::dbBlockage_destroy $partial
}

# Legalize, so that later checks see every cell clear of the macro keep-outs
detailed_placement
check_placement

write_db $build/3_1_global.odb
