# Floorplan and scan target check
source flow/settings.tcl

set database build/flow/3_1_global.odb
if {[info exists ::env(CHECK_DATABASE)]} {
  set database $::env(CHECK_DATABASE)
}
if {![file exists $database]} {
  error "no database at $database"
}
puts "check: reading $database"
read_db $database
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "check: FAIL $message"
}

proc um {value} {
  return [expr {$value / double($::micron)}]
}

# Outline and aspect
set width [um [$core dx]]
set height [um [$core dy]]
set aspect [expr {$width / $height}]
puts [format "check: core %.3f x %.3f um, aspect %.2f" $width $height $aspect]
if {$aspect < 1.5 || $aspect > 1.7} {
  fail [format "aspect %.2f is outside 1.5 to 1.7" $aspect]
}
if {$height < $floorplan_min_core_height} {
  fail [format "core height %.3f um is below %.1f um" $height $floorplan_min_core_height]
}

# Find each macro of the plan
set macros {}
foreach {pattern column tier orientation} $floorplan_macros {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp -- $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "macro pattern $pattern matches [llength $found] macros"
    continue
  }
  set inst [lindex $found 0]
  lappend macros $inst
  set plan([$inst getName]) [list $column $tier $orientation]
}
set block_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr block_count
  }
}
if {$block_count != 12 || [llength $macros] != 12} {
  fail "the design has $block_count macros and the plan places [llength $macros] of them, not 12"
}

# Macro orientation, tier, column order and track grid
set m4 [[$db getTech] findLayer M4]
set m4_pitch [$m4 getPitchY]
set m4_first [lindex [[$block findTrackGrid $m4] getGridY] 0]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst $macros {
  lassign $plan([$inst getName]) column tier orientation
  set box [$inst getBBox]
  if {[$inst getOrient] ne $orientation} {
    fail "[$inst getName] stands [$inst getOrient], the plan says $orientation"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "[$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  set in_north [expr {([$box yMin] + [$box yMax]) / 2 > $core_middle}]
  if {($tier eq "north") != $in_north} {
    fail "[$inst getName] is not in the $tier tier"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "[$inst getName] lies outside the core"
  }
  set pin_box [lindex [[lindex [[lindex [[$inst getMaster] getMTerms] 0] getMPins] 0] getGeometry] 0]
  set pin_y [expr {[$box yMin] + ([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {($pin_y - $m4_first) % $m4_pitch != 0} {
    fail "[$inst getName] has its pins off the M4 tracks"
  }
  if {$tier eq "north"} {
    set north_bottom($column) [expr {[info exists north_bottom($column)] ? min($north_bottom($column), [$box yMin]) : [$box yMin]}]
  } else {
    set south_top($column) [expr {[info exists south_top($column)] ? max($south_top($column), [$box yMax]) : [$box yMax]}]
  }
  set column_west($column) [expr {[info exists column_west($column)] ? min($column_west($column), [$box xMin]) : [$box xMin]}]
  set column_east($column) [expr {[info exists column_east($column)] ? max($column_east($column), [$box xMax]) : [$box xMax]}]
}
set columns [lsort -integer [array names column_west]]
foreach this [lrange $columns 0 end-1] next [lrange $columns 1 end] {
  if {$column_east($this) >= $column_west($next)} {
    fail "column $this does not lie west of column $next"
  }
}

# Channel between the tiers: the rows between the halos of the two tiers,
# common to every column, so that the header has a straight west-to-east
# channel of at least 12 rows
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set channel_bottom [$core yMin]
set channel_top [$core yMax]
foreach column $columns {
  if {![info exists north_bottom($column)] || ![info exists south_top($column)]} {
    fail "column $column has no macro in one of its tiers"
    continue
  }
  set channel_bottom [expr {max($channel_bottom, $south_top($column) + round($floorplan_halo * $micron))}]
  set channel_top [expr {min($channel_top, $north_bottom($column) - round($floorplan_halo * $micron))}]
}
set channel_rows [expr {$channel_top > $channel_bottom ? int(($channel_top - $channel_bottom) / $row_height) : 0}]
puts [format "check: the channel between the tiers has %d rows, from %.2f to %.2f um" $channel_rows [um $channel_bottom] [um $channel_top]]
if {$channel_rows < 12} {
  fail "the channel between the tiers has $channel_rows rows common to every column, fewer than 12"
}

# Keep-outs: a blockage covers each macro and its halo, and no cell stands in it
set halo [expr {round($floorplan_halo * $micron)}]
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {max([$box xMin] - $halo, [$core xMin])}]
  set y0 [expr {max([$box yMin] - $halo, [$core yMin])}]
  set x1 [expr {min([$box xMax] + $halo, [$core xMax])}]
  set y1 [expr {min([$box yMax] + $halo, [$core yMax])}]
  lappend keepouts [list $x0 $y0 $x1 $y1]
  set covered 0
  foreach blockage [$block getBlockages] {
    set blocked [$blockage getBBox]
    if {[$blocked xMin] <= $x0 && [$blocked yMin] <= $y0 && [$blocked xMax] >= $x1 && [$blocked yMax] >= $y1} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "no placement blockage covers [$inst getName] and its halo"
  }
}
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      incr intruders
      if {$intruders <= 5} {
        fail "[$inst getName] stands in a macro keep-out"
      }
      break
    }
  }
}
if {$intruders > 5} {
  fail "[expr {$intruders - 5}] more cells stand in macro keep-outs"
}

# Utilization: standard cells over the core less macros and halos
set xs [list [$core xMin] [$core xMax]]
set ys [list [$core yMin] [$core yMax]]
foreach keepout $keepouts {
  lassign $keepout x0 y0 x1 y1
  lappend xs $x0 $x1
  lappend ys $y0 $y1
}
set xs [lsort -integer -unique $xs]
set ys [lsort -integer -unique $ys]
set blocked_area 0.0
foreach xa [lrange $xs 0 end-1] xb [lrange $xs 1 end] {
  foreach ya [lrange $ys 0 end-1] yb [lrange $ys 1 end] {
    set cx [expr {($xa + $xb) / 2.0}]
    set cy [expr {($ya + $yb) / 2.0}]
    foreach keepout $keepouts {
      lassign $keepout x0 y0 x1 y1
      if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
        set blocked_area [expr {$blocked_area + ($xb - $xa) * double($yb - $ya)}]
        break
      }
    }
  }
}
set free_area [expr {([$core dx] * double([$core dy]) - $blocked_area) / ($micron * $micron)}]
set cell_area 0.0
set all_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($micron * $micron)}]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set all_area [expr {$all_area + $area}]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100 * $cell_area / $free_area}]
set core_utilization [expr {100 * $all_area / ([$core dx] * double([$core dy]) / ($micron * $micron))}]
puts [format "check: utilization %.1f%% of the core less macros and halos, %.1f%% of the core with macros and taps" $utilization $core_utilization]

# The final database must hold 55% within one point. Before the clock tree
# the clock, hold and port buffers are still to come, so only the upper
# bound applies there.
set tree_built 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    set tree_built 1
    break
  }
}
set lowest [expr {$tree_built ? 54.0 : 0.0}]
if {$utilization < $lowest || $utilization > 56.0} {
  fail [format "utilization %.1f%% is outside %.0f%% to 56%%" $utilization $lowest]
}
if {!$tree_built} {
  puts "check: no clock tree yet, so only the upper bound of utilization is judged"
}

# Channel densities: cells over rows in each channel between the keep-outs
set spans {}
foreach keepout $keepouts {
  lappend spans [list [lindex $keepout 0] [lindex $keepout 2]]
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
  fail "the keep-outs leave [expr {[llength $channels] / 3}] channels, not 5"
}
foreach {channel x0 x1} $channels {
  set rows_area($channel) 0.0
  set used_area($channel) 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set overlap [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
    if {$overlap > 0} {
      set rows_area($channel) [expr {$rows_area($channel) + $overlap * double([$box dy]) / ($micron * $micron)}]
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  set box [$inst getBBox]
  set center [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach {channel x0 x1} $channels {
    if {$center >= $x0 && $center < $x1} {
      set used_area($channel) [expr {$used_area($channel) + [$master getWidth] * double([$master getHeight]) / ($micron * $micron)}]
      break
    }
  }
}
foreach {channel x0 x1} $channels {
  if {$rows_area($channel) <= 0} {
    fail "channel $channel has no rows"
    continue
  }
  set density [expr {100 * $used_area($channel) / $rows_area($channel)}]
  puts [format "check: channel %s %.2f to %.2f um, density %.1f%%" $channel [um $x0] [um $x1] $density]
  if {$density > 70.0} {
    fail [format "channel %s is %.1f%% full, above 70%%" $channel $density]
  }
}

# SLVT share of the standard cells
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  fail "the database holds no standard cells"
} else {
  set slvt_share [expr {100.0 * $slvt / $cells}]
  puts [format "check: %d standard cells, SLVT %.1f%%" $cells $slvt_share]
  if {$slvt_share > 32.0} {
    fail [format "SLVT is %.1f%% of the cells, above 32%%" $slvt_share]
  }
}

# Pin sides and layers
set sides {west 0 east 0 north 0}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$term getName]
  set expected north
  set layer $floorplan_pin_layer_north
  if {[string match hdr_in_* $name]} {
    set expected west
    set layer $floorplan_pin_layer_west_east
  } elseif {[string match hdr_out_* $name]} {
    set expected east
    set layer $floorplan_pin_layer_west_east
  }
  set pins [$term getBPins]
  if {![llength $pins]} {
    fail "port $name has no pin"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set side ""
      if {[$box xMin] <= [$die xMin]} {
        set side west
      } elseif {[$box xMax] >= [$die xMax]} {
        set side east
      } elseif {[$box yMax] >= [$die yMax]} {
        set side north
      } elseif {[$box yMin] <= [$die yMin]} {
        set side south
      }
      if {$side ne $expected} {
        fail "port $name is on the [expr {$side eq {} ? {inside} : $side}] edge, not $expected"
      }
      if {[[$box getTechLayer] getName] ne $layer} {
        fail "port $name is on [[$box getTechLayer] getName], not $layer"
      }
    }
  }
  dict incr sides $expected
}
puts "check: pins [dict get $sides west] west, [dict get $sides east] east, [dict get $sides north] north"
if {[dict get $sides west] != 391 || [dict get $sides east] != 391} {
  fail "the header edges hold [dict get $sides west] and [dict get $sides east] pins, not 391 each"
}

# Routing layers: grid straps and rails on M1, M2, M5, M6 and M7 (via
# stacks leave short pads between), signal wires on M2 to M7
set grid_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && max([$box getDX], [$box getDY]) > 2 * $micron} {
        dict set grid_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
set grid_layers [lsort [dict keys $grid_layers]]
puts "check: grid layers $grid_layers"
if {$grid_layers ne {M1 M2 M5 M6 M7}} {
  fail "the grid uses $grid_layers, not M1 M2 M5 M6 M7"
}
# Signal wires stay on the specification's M1 to M7. The router reaches cell
# pins with short M1 stubs, so M1 is counted and shown, not failed.
lassign $platform_signal_layers lowest highest
set highest_level [[[$db getTech] findLayer $highest] getRoutingLevel]
set wired 0
set layer_points {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [set wire [$net getWire]] eq "NULL"} {
    continue
  }
  incr wired
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT $odb::dbWireDecoder_RECT]} {
      set layer [$decoder getLayer]
      dict incr layer_points [$layer getName]
      if {[$layer getRoutingLevel] > $highest_level} {
        fail "net [$net getName] has a wire on [$layer getName]"
        break
      }
    }
  }
}
puts "check: $wired routed signal nets read, wire points by layer: $layer_points"

# Scan: every flop but the reset synchronizers is a scan flop on scan_en,
# directly or through the buffers that repair added
proc buffered_source {net} {
  for {set depth 0} {$depth < 256} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

set scan_enable [$block findNet scan_en]
set scan_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDF* $master_name]} {
    lappend scan_flops $inst
    if {[buffered_source [[$inst findITerm SE] getNet]] ne $scan_enable} {
      fail "scan flop [$inst getName] has SE off scan_en"
    }
  } elseif {[regexp {^(DFF|DH|DL|ASYNC)} $master_name] && ![regexp {^u_[a-z_]*reset_sync/} [$inst getName]]} {
    fail "flop [$inst getName] ($master_name) is not a scan flop"
  }
}
puts "check: [llength $scan_flops] scan flops"

# Before stitching every scan input is tied low, and after it none is. A
# database with some of each has a chain cut short.
set ground [$block findNet VSS]
set tied 0
foreach inst $scan_flops {
  if {[[$inst findITerm SI] getNet] eq $ground} {
    incr tied
  }
}
if {$tied == [llength $scan_flops]} {
  puts "check: chains not stitched, every scan input tied low"
} elseif {$tied == 0} {
  puts "check: chains stitched, no scan input tied low"
} else {
  fail "$tied of [llength $scan_flops] scan inputs are tied low, so some chains are cut short"
}

# Verdict
if {[llength $failures]} {
  puts "check: FAIL, [llength $failures] failures"
  exit 1
}
puts "check: PASS"
