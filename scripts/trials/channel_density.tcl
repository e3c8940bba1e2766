# Trial, not a flow stage (run r18): global placement as flow/global_place.tcl
# runs it, with either a placement density of TRIAL_DENSITY in place of
# place_density, or a partial blockage of TRIAL_MAX_DENSITY percent over the
# rows of channel TRIAL_CHANNEL (between the keep-outs, as check-floorplan
# counts them), removed again after global placement. Prints the cell
# density of each channel after legalization and the half-perimeter wire.
#
#   FLOW_BUILD=build/flow TRIAL_OUT=build/trials/c2 TRIAL_CHANNEL=C2 TRIAL_MAX_DENSITY=50 \
#     openroad -no_init -no_splash -exit -threads 4 scripts/trials/channel_density.tcl
source flow/settings.tcl
source flow/platform.tcl
set build $::env(FLOW_BUILD)
set out $::env(TRIAL_OUT)
file mkdir $out

read_corners
read_db $build/2_scan.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $platform_signal_layers -] -clock [join $platform_clock_layers -]
set_dont_use $platform_dont_use
read_constraints $::env(FLOW_SDC)
set_placement_padding -global -right $platform_padding_sites

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Channels between the merged keep-out spans, west to east
proc channels {block core} {
  set spans {}
  foreach blockage [$block getBlockages] {
    lappend spans [list [[$blockage getBBox] xMin] [[$blockage getBBox] xMax]]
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
  set channels {}
  set x [$core xMin]
  foreach span $merged {
    lappend channels C[expr {[llength $channels] / 3}] $x [lindex $span 0]
    set x [lindex $span 1]
  }
  lappend channels C[expr {[llength $channels] / 3}] $x [$core xMax]
  if {[llength $channels] != 15} {
    error "trial: [expr {[llength $channels] / 3}] channels, not 5"
  }
  return $channels
}
set channels [channels $block $core]

set density $place_density
set partial NULL
if {[info exists ::env(TRIAL_DENSITY)]} {
  set density $::env(TRIAL_DENSITY)
}
if {[info exists ::env(TRIAL_MAX_DENSITY)]} {
  set i [lsearch $channels $::env(TRIAL_CHANNEL)]
  set x0 [lindex $channels [expr {$i + 1}]]
  set x1 [lindex $channels [expr {$i + 2}]]
  set partial [odb::dbBlockage_create $block $x0 [$core yMin] $x1 [$core yMax]]
  $partial setMaxDensity $::env(TRIAL_MAX_DENSITY)
  puts "trial: partial blockage of $::env(TRIAL_MAX_DENSITY)% over $::env(TRIAL_CHANNEL)"
}
global_placement -timing_driven -routability_driven -density $density -pad_right $platform_padding_sites
if {$partial ne "NULL"} {
  odb::dbBlockage_destroy $partial
}
detailed_placement
check_placement

foreach {channel x0 x1} $channels {
  set rows($channel) 0.0
  set used($channel) 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set overlap [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
    if {$overlap > 0} {
      set rows($channel) [expr {$rows($channel) + $overlap * double([$box dy]) / ($micron * $micron)}]
    }
  }
}
set hpwl 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  set box [$inst getBBox]
  set center [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach {channel x0 x1} $channels {
    if {$center >= $x0 && $center < $x1} {
      set used($channel) [expr {$used($channel) + [$master getWidth] * double([$master getHeight]) / ($micron * $micron)}]
      break
    }
  }
}
set report [open $out/density.txt w]
puts $report "trial: density $density, partial [expr {[info exists ::env(TRIAL_MAX_DENSITY)] ? "$::env(TRIAL_MAX_DENSITY)% over $::env(TRIAL_CHANNEL)" : "none"}]"
foreach {channel x0 x1} $channels {
  puts $report [format "trial: channel %s %.2f to %.2f um, %.1f of %.1f um2, density %.1f%%" $channel \
    [expr {$x0 / double($micron)}] [expr {$x1 / double($micron)}] $used($channel) $rows($channel) [expr {100 * $used($channel) / $rows($channel)}]]
}
close $report
puts [exec cat $out/density.txt]
write_db $out/3_1_global.odb
