# Procedures shared by the timing ECO stage, the pad stage and the ECO
# revision's layout: keeping the routed database's global routes for the
# nets that an ECO leaves alone, routing every net again along them, and
# chains of buffers to far load pins.
#
# Routing every net anew from fresh global routes moved the worst setup path
# by 30 ps in run r09a and by 54 ps in run r09d, after a repair that had met
# it. The detailed router follows the guides stored with each net, so the
# nets whose pins an ECO doesn't change get back the guides that they were
# routed along, and only the changed nets get new ones.

# Every signal net's guides: name -> list of {layer via_layer xlo ylo xhi yhi
# congested jumper connected_to_term}
proc save_guides {block} {
  set saved {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set via [$guide getViaLayer]
      lappend guides [list [[$guide getLayer] getName] [expr {$via eq "NULL" ? "" : [$via getName]}] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    if {[llength $guides]} {
      dict set saved [$net getName] $guides
    }
  }
  return $saved
}

# Every signal net's pins, sorted, to find the nets whose connections an ECO
# changed, pin swaps included
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc save_net_pins {block} {
  set saved {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set saved [$net getName] [net_pins $net]
    }
  }
  return $saved
}

# Put the saved guides back on every net whose pins are as they were and
# whose cells did not move (changed: a dict of the nets that the ECO moved or
# resized a cell of). Returns the number of nets that keep their guides, the
# number that take new ones, and the names of those.
proc restore_guides {block saved_guides saved_pins changed} {
  set tech [ord::get_db_tech]
  set kept 0
  set new 0
  set new_names {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {[dict exists $changed $name] || ![dict exists $saved_guides $name] || ![dict exists $saved_pins $name]
        || [dict get $saved_pins $name] ne [net_pins $net]} {
      incr new
      lappend new_names $name
      continue
    }
    # The database lists a net's guides last created first
    $net clearGuides
    foreach guide [lreverse [dict get $saved_guides $name]] {
      lassign $guide layer via xlo ylo xhi yhi congested jumper term
      set rect [odb::Rect]
      $rect init $xlo $ylo $xhi $yhi
      set via_layer [expr {$via eq "" ? "NULL" : [$tech findLayer $via]}]
      set created [odb::dbGuide_create $net [$tech findLayer $layer] $via_layer $rect $congested]
      $created setIsJumper $jumper
      $created setIsConnectedToTerm $term
    }
    incr kept
  }
  return [list $kept $new $new_names]
}

# Half-perimeter of a net's pins (cell pins by the centre of their shapes,
# ports by their lower left corner), in database units
proc net_half_perimeter {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] < 2} {
    return 0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

# Length of a net's guide segments (guides that stay on their layer), each
# counted along its longer side, in database units
proc guide_length {net} {
  set length 0
  foreach guide [$net getGuides] {
    set via [$guide getViaLayer]
    if {$via ne "NULL" && [$via getName] ne [[$guide getLayer] getName]} {
      continue
    }
    set box [$guide getBox]
    set length [expr {$length + max([$box dx], [$box dy])}]
  }
  return $length
}

# Length of a net's routed wire, summed over the segments between the points
# of each path, in database units; -1 for a net with no wire
proc routed_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return -1
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set last {}
    } elseif {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $last]} {
        set length [expr {$length + abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    }
  }
  return $length
}

# Nets (by name) whose new guides run longer than ratio times their
# half-perimeter plus offset_um take, in their place, one guide over the
# pins' bounding box on each layer from the first to the last of
# upper_layers, and at each pin a stack of guides from the pin's layer up to
# the first of them. Returns the names of the nets so guided.
proc widen_detoured_guides {block names ratio offset_um upper_layers} {
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set margin $dbu
  set die [$block getDieArea]
  set bottom [[$tech findLayer [lindex $upper_layers 0]] getRoutingLevel]
  set top [[$tech findLayer [lindex $upper_layers 1]] getRoutingLevel]
  set layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      dict set layers [$layer getRoutingLevel] $layer
    }
  }
  set widened {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set half_perimeter [net_half_perimeter $net]
    set guides [guide_length $net]
    if {$guides <= $ratio * $half_perimeter + $offset_um * $dbu} {
      continue
    }
    # Each pin's box, a micron wider on each side, and their bounding box
    set pins {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set level 1
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          set layer [$geometry getTechLayer]
          if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
            set level [$layer getRoutingLevel]
          }
        }
      }
      lappend pins [list $level [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set level $bottom
      foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
          set level [[$pin_box getTechLayer] getRoutingLevel]
        }
      }
      lappend pins [list $level [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set boxes {}
    foreach pin $pins {
      lassign $pin level x0 y0 x1 y1
      lappend boxes [list $level [expr {max($x0 - $margin, [$die xMin])}] [expr {max($y0 - $margin, [$die yMin])}] \
        [expr {min($x1 + $margin, [$die xMax])}] [expr {min($y1 + $margin, [$die yMax])}]]
    }
    set lx [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set ly [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 2}]]
    set ux [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    set uy [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 4}]]
    $net clearGuides
    foreach box $boxes {
      lassign $box level x0 y0 x1 y1
      for {set k [expr {min($level, $bottom)}]} {$k < $bottom} {incr k} {
        set guide [guide_create $net [dict get $layers $k] [dict get $layers [expr {$k + 1}]] $x0 $y0 $x1 $y1]
        $guide setIsConnectedToTerm [expr {$k == $level}]
      }
    }
    for {set k $bottom} {$k <= $top} {incr k} {
      guide_create $net [dict get $layers $k] [dict get $layers $k] $lx $ly $ux $uy
      if {$k < $top} {
        guide_create $net [dict get $layers $k] [dict get $layers [expr {$k + 1}]] $lx $ly $ux $uy
      }
    }
    puts [format "eco: net %s, guides %.1f um against a half-perimeter of %.1f um, guided over its pins' bounding box on %s to %s" \
      $name [expr {$guides / double($dbu)}] [expr {$half_perimeter / double($dbu)}] {*}$upper_layers]
    lappend widened $name
  }
  return $widened
}

proc guide_create {net layer via_layer x0 y0 x1 y1} {
  set rect [odb::Rect]
  $rect init $x0 $y0 $x1 $y1
  return [odb::dbGuide_create $net $layer $via_layer $rect 0]
}

# Every signal net routed longer than ratio times its half-perimeter plus
# offset_um, or not routed with its pins apart, is written to the report.
# Returns their number.
proc check_routed_detours {block ratio offset_um report} {
  set dbu [$block getDbUnitsPerMicron]
  set over 0
  set checked 0
  set file [open $report w]
  puts $file "net, pins' half-perimeter (um), routed (um), limit (um)"
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set half_perimeter [net_half_perimeter $net]
    if {$half_perimeter == 0} {
      continue
    }
    incr checked
    set routed [routed_length $net]
    set limit [expr {$ratio * $half_perimeter + $offset_um * $dbu}]
    if {$routed > $limit || ($routed < 0 && $half_perimeter > $dbu)} {
      incr over
      puts $file [format "%s, %.1f, %s, %.1f" [$net getName] [expr {$half_perimeter / double($dbu)}] \
        [expr {$routed < 0 ? "not routed" : [format %.1f [expr {$routed / double($dbu)}]]}] [expr {$limit / double($dbu)}]]
    }
  }
  puts $file "$over of $checked nets over the limit of $ratio times the half-perimeter plus $offset_um um"
  close $file
  if {$checked == 0} {
    error "check_routed_detours: no net checked"
  }
  return $over
}

# Destroy every signal wire, so that the detailed router routes every net
# again along its guides. Returns the number of nets.
proc destroy_signal_wires {block} {
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  return $destroyed
}

# Scan enables whose paths from scan_en have less hold slack in capture mode
# than a margin get a hold buffer in front of them, one for the failing loads
# of each net, in rounds until they meet it. Hold repair left -15.7 ps on
# such a path in run r09c, behind a clock leaf that came later.
proc pad_scan_enables {margin_ps cell rounds prefix} {
  set count 0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  for {set round 0} {$round < $rounds} {incr round} {
    set groups {}
    foreach path [find_timing_paths -from [get_ports scan_en] -path_delay min -scenes ff \
                    -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin_ps] {
      set pin [get_property $path endpoint]
      dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
    }
    if {![dict size $groups]} {
      break
    }
    dict for {net pins} $groups {
      set x 0.0
      set y 0.0
      foreach pin $pins {
        set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
      }
      set x [expr {$x / [llength $pins]}]
      set y [expr {$y / [llength $pins]}]
      incr count
      set name "${prefix}_$count"
      puts [format "eco: round %d, %d scan enables on %s under %.1f ps in capture mode, hold buffer %s added" \
        $round [llength $pins] $net $margin_ps $name]
      insert_buffer -buffer_cell $cell -load_pins $pins -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
        -buffer_name $name -net_name "${prefix}_net_$count"
      est::estimate_parasitic_net [get_nets $net]
      est::estimate_parasitic_net [get_nets -of_objects [lindex $pins 0]]
    }
  }
  return $count
}

# Centre of instances, in database units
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

# Single-linkage groups of far pins, each given as {pin x y} in database
# units, with no member further than split_um from another of its group
proc group_far {far split_um dbu} {
  set groups {}
  foreach item $far {
    set joined {}
    set rest {}
    foreach group $groups {
      set near 0
      foreach other $group {
        if {(abs([lindex $item 1] - [lindex $other 1]) + abs([lindex $item 2] - [lindex $other 2])) / double($dbu) <= $split_um} {
          set near 1
          break
        }
      }
      if {$near} {
        lappend joined {*}$group
      } else {
        lappend rest $group
      }
    }
    set groups [list {*}$rest [list {*}$joined $item]]
  }
  return $groups
}

# Each group gets a chain of buffers of the given cell from the driver at
# (dx, dy), one each split_um along the way and the last at the group's
# centre, so that no wire of the chain is longer than that. The buffers are
# named prefix_N and their nets prefix_net_N, N counted in the caller's
# variable countVar. Returns the nets that changed.
proc chain_to_groups {net groups dx dy split_um dbu cell prefix countVar} {
  upvar 1 $countVar count
  set changed {}
  set name [get_full_name $net]
  foreach group $groups {
    set gx 0.0
    set gy 0.0
    set group_pins {}
    foreach item $group {
      set gx [expr {$gx + [lindex $item 1] / double([llength $group])}]
      set gy [expr {$gy + [lindex $item 2] / double([llength $group])}]
      lappend group_pins [lindex $item 0]
    }
    set length [expr {(abs($gx - $dx) + abs($gy - $dy)) / double($dbu)}]
    set buffers [expr {max(1, int(ceil($length / $split_um)))}]
    set feed $net
    for {set k 1} {$k <= $buffers} {incr k} {
      set x [expr {($dx + ($gx - $dx) * $k / $buffers) / double($dbu)}]
      set y [expr {($dy + ($gy - $dy) * $k / $buffers) / double($dbu)}]
      incr count
      insert_buffer -buffer_cell $cell -net $feed -load_pins $group_pins \
        -location [list $x $y] -buffer_name "${prefix}_$count" -net_name "${prefix}_net_$count"
      lappend changed $feed
      # The group's pins now hang on the new buffer's output, wherever in
      # the hierarchy the buffer was put
      set feed [get_nets -of_objects [lindex $group_pins 0]]
      lappend changed $feed
    }
    puts [format "eco: net %s, %d pins %.1f um from the driver, %d buffers %s" $name [llength $group_pins] $length $buffers $cell]
  }
  return $changed
}
