# Gateway skip ECO layout
source flow/settings.tcl
source flow/platform.tcl
source flow/eco_route.tcl
set build $::env(ECO_FLOW)
set reports $build/reports
file mkdir $reports
set step $::env(ECO_STEP)

# Link the ECO netlist into a database of its own, which the patch step
# reads beside the base
if {$step eq "link"} {
  read_verilog $build/1_synth.v
  link_design $platform_top
  write_db $build/1_synth.odb
  exit
}

set base_file $::env(ECO_BASE)
set cell_limit 250
read_corners

# Cell function, without drive strength and threshold flavour
proc function_name {master} {
  regsub {x(p[0-9]+|[0-9][0-9p]*)f?_ASAP7_75t_[LRS]$} [$master getName] {}
}

proc is_register {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]}
}

proc is_buffer {inst} {
  regexp {^(BUF|HB[0-9])$} [function_name [$inst getMaster]]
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

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc pin_net {block pin} {
  set split [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
  [$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc middle {points} {
  list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Names, masters and places of the cells, fill aside
proc snapshot {block} {
  set cells {}
  foreach inst [$block getInsts] {
    if {![is_fill $inst]} {
      dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
  }
  return $cells
}

# Cells added, moved, resized and removed since a snapshot
proc count_changes {block before} {
  set added 0
  set moved 0
  set resized 0
  set kept 0
  foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
      continue
    }
    set name [$inst getName]
    if {![dict exists $before $name]} {
      incr added
      continue
    }
    incr kept
    lassign [dict get $before $name] master x y
    if {[list $x $y] ne [$inst getLocation]} {
      incr moved
    }
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    }
  }
  list $added $moved $resized [expr {[dict size $before] - $kept}]
}

# Structural signature of a net: its driver's function over the signatures
# of its inputs, down to registers, macros, ports and ties. Buffers pass it
# through and sizes are ignored, so that an equal signature in the two
# netlists means equal logic. The inputs of a gate whose pins are all
# interchangeable are sorted, since repair swaps them.
interp recursionlimit {} 20000
proc signature {space net} {
  upvar #0 ${space}_signature memo
  global signature_ids signature_net
  set key [$net getId]
  if {[info exists memo($key)]} {
    return $memo($key)
  }
  set driver [driver_of $net]
  set text ""
  if {$driver eq ""} {
    set text undriven
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        set text "port [$term getName]"
      }
    }
  } else {
    set inst [$driver getInst]
    set function [function_name [$inst getMaster]]
    if {[is_register $inst]} {
      set text "register [$inst getName]/[[$driver getMTerm] getName]"
    } elseif {[is_buffer $inst]} {
      set id [signature $space [[$inst findITerm A] getNet]]
    } elseif {$function in {TIEHI TIELO}} {
      set text $function
    } else {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs [list [[$iterm getMTerm] getName] [signature $space [$iterm getNet]]]
        }
      }
      if {[regexp {^(N?AND|N?OR|XN?OR)[2-5]$|^MAJI?$} $function]} {
        set inputs [lmap input [lsort -integer -index 1 $inputs] {lindex $input 1}]
      }
      set text "$function.[[$driver getMTerm] getName] $inputs"
    }
  }
  if {$text ne ""} {
    if {![info exists signature_ids($text)]} {
      set signature_ids($text) [array size signature_ids]
    }
    set id $signature_ids($text)
  }
  set memo($key) $id

  # Of several base nets with one signature, keep a gate's output before a
  # buffer's, and a buffer's before a port's
  if {$space eq "base" && (![info exists signature_net($id)] || [source_rank $net] < [source_rank $signature_net($id)])} {
    set signature_net($id) $net
  }
  return $id
}

proc source_rank {net} {
  set driver [driver_of $net]
  if {$driver eq ""} {
    return 2
  }
  is_buffer [$driver getInst]
}

# Input pins of registers and macros, as INSTANCE/PIN, and their signatures
proc endpoints {space block} {
  set pins {}
  foreach inst [$block getInsts] {
    if {![is_register $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        dict set pins [$inst getName]/[[$iterm getMTerm] getName] [signature $space [$iterm getNet]]
      }
    }
  }
  return $pins
}

# Simulation words of 4096 patterns. Each leaf takes a weight of 1/8 to 7/8
# in each block of 512 patterns, so that rare conditions are exercised too.
set patterns 4096
set mask [expr {(1 << $patterns) - 1}]
expr {srand(20)}
proc random_word {bits} {
  set value 0
  for {set done 0} {$done < $bits} {incr done 30} {
    set value [expr {($value << 30) | int(rand() * 1073741824)}]
  }
  expr {$value & ((1 << $bits) - 1)}
}

proc random_leaf {} {
  set value 0
  for {set part 0} {$part < 8} {incr part} {
    set a [random_word 512]
    set b [random_word 512]
    set c [random_word 512]
    set word [lindex [list $a [expr {$a & $b}] [expr {$a & $b & $c}] [expr {$a | $b}] [expr {$a | $b | $c}]] [expr {int(rand() * 5)}]]
    set value [expr {$value | ($word << (512 * $part))}]
  }
  return $value
}

# Liberty function of an output pin, as a Tcl expression over v(PIN)
proc cell_expression {master pin} {
  global expressions
  set key $master/$pin
  if {![info exists expressions($key)]} {
    set cell [lindex [get_lib_cells */$master] 0]
    set text [[$cell find_liberty_port $pin] function]
    if {$text eq ""} {
      error "$master/$pin has no function in the Liberty"
    }
    regsub -all {[A-Za-z_][A-Za-z0-9_]*} $text {$v(&)} text
    set expressions($key) [string map {! ~ * & + |} $text]
  }
  return $expressions($key)
}

# Simulated value of a net. Leaves of one signature share their random
# word in both netlists.
proc vector {space net} {
  global vectors mask
  set id [signature $space $net]
  if {[info exists vectors($id)]} {
    return $vectors($id)
  }
  set driver [driver_of $net]
  if {$driver eq "" || [is_register [$driver getInst]]} {
    set value [random_leaf]
  } else {
    set inst [$driver getInst]
    set function [function_name [$inst getMaster]]
    if {$function eq "TIEHI"} {
      set value $mask
    } elseif {$function eq "TIELO"} {
      set value 0
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set v([[$iterm getMTerm] getName]) [vector $space [$iterm getNet]]
        }
      }
      set value [expr "([cell_expression [[$inst getMaster] getName] [[$driver getMTerm] getName]]) & \$mask"]
    }
  }
  set vectors($id) $value
  return $value
}

# Gates between a net and the registers, ports and macros behind it,
# buffers not counted
proc depth {space net} {
  upvar #0 ${space}_depth memo
  set key [$net getId]
  if {[info exists memo($key)]} {
    return $memo($key)
  }
  set driver [driver_of $net]
  set level 0
  if {$driver ne "" && ![is_register [$driver getInst]]} {
    set inst [$driver getInst]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set level [expr {max($level, [depth $space [$iterm getNet]])}]
      }
    }
    if {![is_buffer $inst]} {
      incr level
    }
  }
  set memo($key) $level
  return $level
}

# A net is matched by function only if it is 1 and 0 on at least 16
# patterns each. Rare signals, which could agree by chance, are copied.
proc active {value} {
  global patterns
  set ones [string length [string map {0 {}} [format %llb $value]]]
  expr {$ones >= 16 && $patterns - $ones >= 16}
}

# Index a base cone by the function of each of its nets
proc index_cone {net} {
  global function_net indexed
  if {[info exists indexed([$net getId])]} {
    return
  }
  set indexed([$net getId]) 1
  set value [vector base $net]
  if {![dict exists $function_net $value]} {
    dict set function_net $value $net
  }
  set driver [driver_of $net]
  if {$driver eq "" || [is_register [$driver getInst]]} {
    return
  }
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal]} {
      index_cone [$iterm getNet]
    }
  }
}

# Source of an ECO net in the patched base: a base net of equal signature
# or function, the inverse of one, a new register's output, or the output
# of a copied cell, whose inputs are planned first. A base net of equal
# function is taken only if it lies no more gates deep than the ECO net,
# since the base's own output of a cone can be a late input of the new one,
# which would put one cone behind the other on the predicate path.
proc plan {net} {
  global planned copies kept new_flops function_net signature_net mask
  set key [$net getId]
  if {[info exists planned($key)]} {
    return $planned($key)
  }
  set id [signature eco $net]
  set driver [driver_of $net]
  if {[info exists signature_net($id)]} {
    set source [list base $signature_net($id)]
  } elseif {$driver ne "" && [dict exists $new_flops [[$driver getInst] getName]]} {
    set source [list register [$driver getInst]]
  } elseif {$driver eq "" || [is_register [$driver getInst]]} {
    error "net [$net getName] of the ECO netlist starts at a leaf that the base lacks"
  } elseif {[is_buffer [$driver getInst]]} {
    set source [plan [[[$driver getInst] findITerm A] getNet]]
  } else {
    set value [vector eco $net]
    set inverse [expr {~$value & $mask}]
    set level [depth eco $net]
    if {[active $value] && [dict exists $function_net $value] && [depth base [dict get $function_net $value]] <= $level} {
      set source [list base [dict get $function_net $value]]
    } elseif {[active $value] && [dict exists $function_net $inverse] && [depth base [dict get $function_net $inverse]] < $level} {
      set source [list inverse [dict get $function_net $inverse]]
      if {$source ni $copies} {
        lappend copies $source
      }
    } else {
      set inst [$driver getInst]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          plan [$iterm getNet]
        }
      }
      if {[list cell $inst] ni $copies} {
        lappend copies [list cell $inst]
      }
      set source [list cell $inst [[$driver getMTerm] getName]]
    }
  }
  if {[lindex $source 0] in {base inverse}} {
    dict set kept [[lindex $source 1] getName] 1
  }
  set planned($key) $source
  return $source
}

# Net of a planned source, once the copy is made
proc source_net {source} {
  global copied new_flops
  switch [lindex $source 0] {
    base {
      return [lindex $source 1]
    }
    register {
      return [[[dict get $new_flops [[lindex $source 1] getName]] findITerm QN] getNet]
    }
    inverse {
      return $copied([[lindex $source 1] getName]/inverse)
    }
    cell {
      return $copied([[lindex $source 1] getName]/[lindex $source 2])
    }
  }
}

# Name of a new cell or net: its module's path, eco or eco_net, a number
proc new_name {prefix kind} {
  global block name_index
  while {1} {
    set name $prefix${kind}_[incr name_index]
    if {[$block findInst $name] eq "NULL" && [$block findNet $name] eq "NULL"} {
      return $name
    }
  }
}

# Centers of the placed cells on a cell's signal nets, long nets aside
proc net_points {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst && [[$other getInst] isPlaced]} {
        lappend points [center [$other getInst]]
      }
    }
  }
  return $points
}

# Move each of a set of cells to the middle of the placed cells on its
# nets, in a few rounds, so that chains of new cells spread out
proc spread {cells} {
  for {set round 0} {$round < 4} {incr round} {
    dict for {name inst} $cells {
      set points [net_points $inst]
      if {[llength $points]} {
        lassign [middle $points] x y
        $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
        $inst setPlacementStatus PLACED
      }
    }
  }
}

# Follow a scan net through buffers to the scan input that it feeds
proc next_scan_input {net} {
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      if {[is_buffer [$iterm getInst]]} {
        lappend queue [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return ""
}

# Follow a scan net back through buffers to the flop whose QN drives it
proc previous_flop {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$driver getMTerm] getName] eq "QN"} {
      return $inst
    }
    if {![is_buffer $inst]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Worst slack in func, and hold in shift and capture
proc slack_summary {} {
  set setup [sta::worst_slack -max -scene ss]
  set hold [sta::worst_slack -min -scene ff]
  set test_hold 1e9
  foreach mode {shift capture} {
    read_mode $mode
    set test_hold [expr {min($test_hold, [sta::worst_slack -min -scene ff])}]
  }
  read_mode func
  list $setup $hold $test_hold
}

# Nets of every cell added, moved or resized since a snapshot. With
# keep_um, a cell that was only resized, or moved no further than keep_um,
# leaves its nets out.
proc changed_nets {block before {keep_um -1}} {
  set nets {}
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
      continue
    }
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    if {$keep_um >= 0 && [dict exists $before $name]} {
      lassign [dict get $before $name] old_master old_x old_y
      lassign [$inst getLocation] new_x new_y
      if {abs($new_x - $old_x) + abs($new_y - $old_y) <= $keep_um * $dbu} {
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

proc route_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  regexp -all -line {^violation type} [exec cat $report]
}

if {$step eq "patch"} {
  read_db $base_file
  set db [ord::get_db]
  set block [ord::get_db_block]

  # Extract the base's wires, which the repair step reads for every net that
  # the ECO leaves alone
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build/5_eco_base.spef
  set micron [$block getDbUnitsPerMicron]
  set before [snapshot $block]
  puts "eco: base $base_file, [dict size $before] cells"

  set eco_db [odb::dbDatabase_create]
  odb::read_db $eco_db $build/1_synth.odb
  set eco_block [[$eco_db getChip] getBlock]
  puts "eco: ECO netlist $build/1_synth.v, [llength [$eco_block getInsts]] cells"

  # Compare every register and macro input by signature
  set eco_pins [endpoints eco $eco_block]
  set base_pins [endpoints base $block]
  set new_flops {}
  set differing {}
  dict for {pin id} $eco_pins {
    set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    if {[$block findInst $inst_name] eq "NULL"} {
      dict set new_flops $inst_name 1
    } elseif {![dict exists $base_pins $pin]} {
      error "pin $pin of the ECO netlist is missing in the base"
    } elseif {[dict get $base_pins $pin] != $id} {
      lappend differing $pin
    }
  }
  foreach inst [$block getInsts] {
    if {[is_register $inst] && [$eco_block findInst [$inst getName]] eq "NULL"} {
      error "register [$inst getName] is missing in the ECO netlist, and this script adds registers only"
    }
  }
  puts "eco: [array size signature_ids] signatures, [dict size $new_flops] new registers, [llength $differing] inputs differ in structure"

  # Simulate the inputs that differ in structure. Synthesis numbers the
  # gates of every module after the patched one anew, and ABC then maps some
  # of them otherwise, so most of these are equal in function.
  set changed {}
  foreach pin $differing {
    if {[vector eco [pin_net $eco_block $pin]] != [vector base [pin_net $block $pin]]} {
      lappend changed $pin
    }
  }
  puts "eco: [expr {[llength $differing] - [llength $changed]}] of them equal in simulation"

  # Of the output ports, only the scan outputs may differ: the base stitches
  # them, and the ECO netlist ties them low
  foreach term [$eco_block getBTerms] {
    set name [$term getName]
    set base_net [[$block findBTerm $name] getNet]
    if {[$term getIoType] eq "OUTPUT" && ![string match scan_out* $name] && [signature eco [$term getNet]] != [signature base $base_net]
        && [vector eco [$term getNet]] != [vector base $base_net]} {
      error "output port $name differs, and this script patches register and macro inputs only"
    }
  }
  dict for {name unused} $new_flops {
    foreach iterm [[$eco_block findInst $name] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
        lappend changed $name/[[$iterm getMTerm] getName]
      }
    }
  }
  puts "eco: [llength $changed] changed register inputs:"
  foreach pin $changed {
    puts "eco:   $pin"
  }

  # Index the old cones by function, so that the copy can take any signal
  # that the base already has, or its inverse
  set function_net {}
  foreach pin $changed {
    if {![dict exists $new_flops [string range $pin 0 [expr {[string last / $pin] - 1}]]]} {
      index_cone [pin_net $block $pin]
    }
  }

  # Plan the copy of the changed cones
  set copies {}
  set kept {}
  foreach pin $changed {
    plan [pin_net $eco_block $pin]
  }
  puts "eco: [llength $copies] cells to copy, [dict size $kept] base nets taken over"

  # Follow every edit from here in global routing
  source $platform_dir/setRC.tcl
  set_routing_layers -signal [join $platform_signal_layers -] -clock [join $platform_clock_layers -]
  foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  global_route -start_incremental
  set touched {}

  # Add the new registers as scan flops, named as in the ECO netlist
  foreach name [dict keys $new_flops] {
    set eco_flop [$eco_block findInst $name]
    set master_name [[$eco_flop getMaster] getName]
    foreach {plain twin} $scan_twins {
      set master_name [regsub ^${plain}_ $master_name ${twin}_]
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL" || ![string match $stitch_flops $master_name]} {
      error "register $name ([[$eco_flop getMaster] getName]) has no scan twin"
    }
    set flop [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block [new_name [regsub {[^/]*$} $name {}] eco_net]]
    [$flop findITerm QN] connect $output
    dict set new_flops $name $flop
    dict set touched [$output getName] $output
  }
  puts "eco: added [dict size $new_flops] scan flops"

  # Disconnect the changed inputs, then free the base cells that drive
  # nothing any more. A cell that drives a net the copy takes over stays.
  set sweep {}
  foreach pin $changed {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {[dict exists $new_flops [$inst getName]]} {
      continue
    }
    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    lappend sweep [$iterm getNet]
    dict set touched [[$iterm getNet] getName] [$iterm getNet]
    $iterm disconnect
  }
  set freed {}
  while {[llength $sweep]} {
    set net [lindex $sweep end]
    set sweep [lrange $sweep 0 end-1]
    set driver [driver_of $net]
    if {[dict exists $kept [$net getName]] || [llength [$net getBTerms]] || $driver eq "" || [is_register [$driver getInst]]} {
      continue
    }
    set inst [$driver getInst]
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        if {[dict exists $kept [[$iterm getNet] getName]]} {
          set loaded 1
        }
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal]} {
            set loaded 1
          }
        }
      }
    }
    if {$loaded} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} {
        continue
      }
      dict set touched [$pin_net getName] $pin_net
      $iterm disconnect
      if {[$iterm isInputSignal]} {
        lappend sweep $pin_net
      }
    }
    dict lappend freed [function_name [$inst getMaster]] $inst
  }
  puts "eco: [llength [concat {*}[dict values $freed]]] base cells freed"

  # Copy the planned cells as new cells
  set added_cells {}
  set inverter [$db findMaster INVx1_ASAP7_75t_[lindex $platform_vts 0]]
  foreach copy $copies {
    lassign $copy kind origin
    set prefix [regsub {[^/]*$} [$origin getName] {}]
    if {$kind eq "inverse"} {
      set inst [odb::dbInst_create $block $inverter [new_name $prefix eco]]
      [$inst findITerm A] connect $origin
      dict set touched [$origin getName] $origin
      set outputs [list Y [$origin getName]/inverse]
    } else {
      set inst [odb::dbInst_create $block [$db findMaster [[$origin getMaster] getName]] [new_name $prefix eco]]
      set outputs {}
      foreach iterm [$origin getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal]} {
          set net [source_net [plan [$iterm getNet]]]
          [$inst findITerm $pin] connect $net
          dict set touched [$net getName] $net
        } elseif {[$iterm isOutputSignal]} {
          lappend outputs $pin [$origin getName]/$pin
        }
      }
    }
    foreach {pin key} $outputs {
      set net [odb::dbNet_create $block [new_name $prefix eco_net]]
      [$inst findITerm $pin] connect $net
      set copied($key) $net
      dict set touched [$net getName] $net
    }
    dict set added_cells [$inst getName] $inst
  }

  # Connect the changed inputs to the copied cones
  foreach pin $changed {
    set split [string last / $pin]
    set name [string range $pin 0 [expr {$split - 1}]]
    set net [source_net [plan [pin_net $eco_block $pin]]]
    if {[dict exists $new_flops $name]} {
      set inst [dict get $new_flops $name]
    } else {
      set inst [$block findInst $name]
    }
    [$inst findITerm [string range $pin [expr {$split + 1}] end]] connect $net
    dict set touched [$net getName] $net
  }
  dict for {name flop} $new_flops {
    dict set added_cells $name $flop
  }

  # Start each new cell at the middle of the placed cells that it connects to
  spread $added_cells

  # Hand each copy over to a freed base cell of the same function, nearest
  # pairs first. The freed cell is rewired where it stands, so that it is
  # neither added nor moved.
  set pairs {}
  dict for {name inst} $added_cells {
    set function [function_name [$inst getMaster]]
    if {[dict exists $new_flops $name] || ![dict exists $freed $function]} {
      continue
    }
    foreach base_cell [dict get $freed $function] {
      lappend pairs [list [distance [center $inst] [center $base_cell]] $inst $base_cell]
    }
  }
  set reused {}
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair span inst base_cell
    if {[dict exists $reused $inst] || [dict exists $reused $base_cell]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        $iterm disconnect
        [$base_cell findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    dict set reused $inst 1
    dict set reused $base_cell 1
    dict unset added_cells [$inst getName]
    odb::dbInst_destroy $inst
  }
  set reused_count [expr {[dict size $reused] / 2}]
  puts "eco: [llength $copies] cells copied, $reused_count of them onto freed base cells, [expr {[dict size $added_cells] - [dict size $new_flops]}] new"
  spread $added_cells
  dict for {name inst} $added_cells {
    if {![$inst isPlaced]} {
      error "new cell $name connects to no placed cell"
    }
  }

  # Remove the freed cells that were not reused, and the nets left empty
  set removed 0
  dict for {function cells} $freed {
    foreach inst $cells {
      if {![dict exists $reused $inst]} {
        odb::dbInst_destroy $inst
        incr removed
      }
    }
  }
  dict for {name net} $touched {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
      dict unset touched $name
    }
  }
  puts "eco: $removed dead base cells removed"

  # Take out the fill, which sign-off counts neither as added nor as moved,
  # then legalize the new cells with every other cell locked
  remove_fillers
  set_placement_padding -global -right $platform_padding_sites
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $added_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement {100 100}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  set spans [lmap {name inst} $added_cells {
    set points [net_points $inst]
    if {![llength $points]} continue
    expr {[distance [middle $points] [center $inst]] / double($micron)}
  }]
  puts [format "eco: new cells placed, %.1f um on average from the middle of their nets' cells" [expr {[tcl::mathop::+ {*}$spans] / [llength $spans]}]]

  # Clock each new flop from the leaf net of the nearest base flop whose
  # clock has the same source. The tree gains no buffer.
  set clocked_flops {}
  foreach inst [$block getInsts] {
    if {[string match $stitch_flops [[$inst getMaster] getName]] && ![dict exists $new_flops [$inst getName]]} {
      lappend clocked_flops [list $inst [signature base [[$inst findITerm CLK] getNet]]]
    }
  }
  dict for {name flop} $new_flops {
    set source [signature eco [[[$eco_block findInst $name] findITerm CLK] getNet]]
    set best ""
    foreach item $clocked_flops {
      lassign $item inst id
      if {$id == $source && ($best eq "" || [distance [center $inst] [center $flop]] < [distance [center $best] [center $flop]])} {
        set best $inst
      }
    }
    if {$best eq ""} {
      error "no base flop is clocked like $name"
    }
    set leaf [[$best findITerm CLK] getNet]
    [$flop findITerm CLK] connect $leaf
    dict set touched [$leaf getName] $leaf
    puts [format "eco: %s on clock net %s, with %s %.1f um away" $name [$leaf getName] [$best getName] [expr {[distance [center $best] [center $flop]] / double($micron)}]]
  }

  # Walk every chain from its scan input gate
  set chain_of {}
  set chain_length {}
  foreach inst [$block getInsts] {
    if {![regexp {^scan_in_gate_([0-9]+)$} [$inst getName] -> index]} {
      continue
    }
    set count 0
    set scan_input [next_scan_input [[$inst findITerm Y] getNet]]
    while {$scan_input ne ""} {
      set flop [$scan_input getInst]
      dict set chain_of [$flop getName] $index
      incr count
      set scan_input [next_scan_input [[$flop findITerm QN] getNet]]
    }
    dict set chain_length $index $count
  }
  if {![dict size $chain_length]} {
    error "the base has no scan chains"
  }

  # Insert the new flops between the two neighbours on a chain of their own
  # clock that lie nearest to them, nearest first. Synchronizer stages and
  # chains without room are passed over.
  set flops_middle [middle [lmap {name flop} $new_flops {center $flop}]]
  set clock_source [signature eco [[[$eco_block findInst [lindex [dict keys $new_flops] 0]] findITerm CLK] getNet]]
  set best ""
  foreach item $clocked_flops {
    lassign $item after id
    if {$id != $clock_source || ![dict exists $chain_of [$after getName]] || [string match $stitch_synchronizer_first [$after getName]]} {
      continue
    }
    set first [previous_flop [[$after findITerm SI] getNet]]
    if {$first eq "" || [string match $stitch_synchronizer_first [$first getName]]
        || [dict get $chain_length [dict get $chain_of [$after getName]]] + [dict size $new_flops] > $stitch_max_length} {
      continue
    }
    set cost [expr {[distance [center $first] $flops_middle] + [distance [center $after] $flops_middle]}]
    if {$best eq "" || $cost < [lindex $best 2]} {
      set best [list $first $after $cost]
    }
  }
  if {$best eq ""} {
    error "no chain of the new flops' clock has room for them"
  }
  lassign $best first after
  set order {}
  set remaining [dict values $new_flops]
  set here [center $first]
  while {[llength $remaining]} {
    set nearest 0
    for {set index 1} {$index < [llength $remaining]} {incr index} {
      if {[distance [center [lindex $remaining $index]] $here] < [distance [center [lindex $remaining $nearest]] $here]} {
        set nearest $index
      }
    }
    set flop [lindex $remaining $nearest]
    lappend order $flop
    set here [center $flop]
    set remaining [lreplace $remaining $nearest $nearest]
  }
  set after_input [$after findITerm SI]
  set net [$after_input getNet]
  $after_input disconnect
  dict set touched [$net getName] $net
  set scan_enable [[$after findITerm SE] getNet]
  dict set touched [$scan_enable getName] $scan_enable
  foreach flop $order {
    [$flop findITerm SI] connect $net
    [$flop findITerm SE] connect $scan_enable
    set net [[$flop findITerm QN] getNet]
  }
  $after_input connect $net
  set chain [dict get $chain_of [$after getName]]
  puts "eco: [llength $order] flops stitched into chain $chain between [$first getName] and [$after getName], [expr {[dict get $chain_length $chain] + [llength $order]}] flops"

  # Note the inputs whose cones the ECO changed, for the repair step
  set scope [open $build/5_eco_patch.scope w]
  foreach pin [concat $changed [list [$after getName]/SI] [lmap flop $order {string cat [$flop getName]/SI}]] {
    puts $scope $pin
  }
  close $scope

  # Supplies
  global_connect
  check_supply_pins $block

  # Count the change against the base
  lassign [count_changes $block $before] added moved resized removed
  puts "eco: against the base, $added cells added, $moved moved, $resized resized, $removed removed"
  if {$added + $moved > $cell_limit} {
    write_db $build/5_eco_patch-failed.odb
    error "the ECO adds and moves [expr {$added + $moved}] cells, more than $cell_limit"
  }

  # Route the changed nets globally. The repair step routes every net in
  # detail once it has repaired the changed cones.
  puts "eco: [dict size $touched] nets changed"
  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
  if {!$routed} {
    write_db $build/5_eco_patch-unrouted.odb
    error "the base $base_file has no detailed routes"
  }
  global_connect
  check_supply_pins $block
  set nets [open $build/5_eco_patch.nets w]
  foreach name [dict keys $touched] {
    puts $nets $name
  }
  close $nets
  write_db $build/5_eco_patch.odb
  set summary [open $reports/eco_patch.txt w]
  puts $summary "changed register inputs [llength $changed], new registers [dict size $new_flops], cells copied [llength $copies], onto freed base cells $reused_count"
  puts $summary "cells added $added, moved $moved, resized $resized, removed $removed; nets changed [dict size $touched]"
  close $summary
  puts [exec cat $reports/eco_patch.txt]
  exit
}

# Timing repair with the base's extracted parasitics, and the changed nets
# estimated from placement
read_db $build/5_eco_patch.odb
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# The repair may also take super-low-threshold twins, which share the other
# flavours' outlines and pins. The ECO's predicate path runs from the same
# S5 registers as the base's, which met setup by 25.8 ps at SS in run r10,
# through the skip terms to apply_s6, and every cell on it was already low
# threshold when the repair stopped at -33.0 ps in the estimate from
# placement (trial of this step on run r10's database). The specification
# allows SLVT up to 32% of the cells; the base uses none.
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach {corner tag} {ss SS ff FF} {
  foreach {group date} $platform_lib_groups {
    read_liberty -corner $corner [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_SLVT_${tag}_nldm_$date.lib*]
  }
}
source $platform_dir/setRC.tcl

# The changed nets' wires, as the repair estimates them, are drawn longer by
# the detour that such nets took once routed. In run r14 the patch's nets
# with 10 um or more between their pins were routed, by their extracted
# capacitance at 0.18 fF/um, 1.5 times their half-perimeter at the median,
# 2.5 times at the 90th percentile and up to 3.7 times: accept_hit_s5[6] on
# the worst path, 42 um between its pins, about 157 um routed behind an
# INVx1. The repair estimates a net from its Steiner tree, and had met setup
# where sign-off then read -140.1 ps (design review finding 49). Here the
# signal wires' resistance and capacitance per um are scaled by the 90th
# percentile for a first setup repair that only sizes cells and swaps their
# threshold, so that the changed nets' drivers are sized for such routes at
# no cost against the cell limit. Slew, load and setup are then repaired with
# every move on wires scaled by the median, 1.5, and hold on the platform's
# own values, so that no hold path counts on wire that may not be drawn. The
# nets that the ECO leaves alone are read from the base's extraction
# throughout. Trials of this step on run r14's patch: every move on wires
# scaled by 2.5 added 304 cells, over the limit of 250; sizing at 2.5 and
# then the platform's values added 193 cells and moved base cells; sizing at
# 2.5 and then every move at 1.5 reached -27.1 ps at 1.5 with 227; sizing at
# 3.0 and then every move at 1.5 reached -16.3 ps at 1.5 with 240.
set revision_detour 2.5
set revision_median_detour 1.5
set rc_file [open $platform_dir/setRC.tcl]
if {![regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)\s*$} [read $rc_file] -> wire_resistance wire_capacitance]} {
  error "no set_wire_rc -signal line in $platform_dir/setRC.tcl"
}
close $rc_file
set_wire_rc -signal -resistance [expr {$wire_resistance * $revision_detour}] -capacitance [expr {$wire_capacitance * $revision_detour}]
puts "eco: changed signal nets estimated at $revision_detour times the platform's wire resistance and capacitance per um"
set_routing_layers -signal [join $platform_signal_layers -] -clock [join $platform_clock_layers -]
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $platform_dont_use
set_placement_padding -global -right $platform_padding_sites
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)

# Every net's guides and pins as the patch left them: the base's own for the
# nets that the patch did not change, and the patch's incremental global
# routes for those that it did. Nets that the repair leaves alone are routed
# again along them.
set saved_guides [save_guides $block]
set saved_pins [save_net_pins $block]
puts "eco: guides of [dict size $saved_guides] nets saved"

# Open an incremental global route on routes of this session's own. Without
# global routes the resizer can't estimate the nets that it changes
# (RSZ-0074 in the base's timing ECO stage).
global_route -congestion_iterations $route_congestion_iterations -allow_congestion
global_route -start_incremental
estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef -corner $corner $build/5_eco_base.spef
}
set changed_nets 0
set nets [open $build/5_eco_patch.nets]
set nets_read [split [string trim [read $nets]] \n]
foreach name $nets_read {
  set net [get_nets -quiet $name]
  if {[llength $net]} {
    est::estimate_parasitic_net $net
    incr changed_nets
  }
}
close $nets
puts "eco: $changed_nets changed nets estimated from placement"
set patch_nets $nets_read
lassign [slack_summary] setup_before hold_before test_before
puts [format "eco: before repair, setup %.1f ps at ss, hold %.1f ps at ff, shift and capture hold %.1f ps" $setup_before $hold_before $test_before]

# The base's cells, to tell the new flops and to count the change
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $base_file
set base_cells [snapshot [[$base_db getChip] getBlock]]

# Keep the repair to the cones that the ECO changed, their nets and every
# cell on them. Every other cell and net is held dont_touch while it runs,
# so that the base's own misses, which its own flow answers for, take none
# of the ECO's cells.
proc mark_cone {net} {
  global in_scope
  if {[dict exists $in_scope $net]} {
    return
  }
  dict set in_scope $net 1
  foreach iterm [$net getITerms] {
    dict set in_scope [$iterm getInst] 1
  }
  set driver [driver_of $net]
  if {$driver eq "" || [is_register [$driver getInst]]} {
    return
  }
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal]} {
      mark_cone [$iterm getNet]
    }
  }
}
set in_scope {}
set scope [open $build/5_eco_patch.scope]
foreach pin [split [string trim [read $scope]] \n] {
  mark_cone [pin_net $block $pin]
}
close $scope
set held {}
foreach object [concat [$block getInsts] [$block getNets]] {
  if {![dict exists $in_scope $object] && ![$object isDoNotTouch]} {
    $object setDoNotTouch 1
    lappend held $object
  }
}
puts "eco: repair kept to [dict size $in_scope] cells and nets of the changed cones"

# Repair slew and load on the new nets, then timing in every mode. The setup
# margin is the room left for the new wires: in the base's timing ECO, whose
# untouched nets keep their guides too, the changed nets cost its worst path
# 43 ps once routed (run r10). Each cell that the repair adds or moves counts
# against the ECO's limit, but threshold swaps do not: on run r10's database
# the cones reached a margin of 30 ps with 203 cells added, against 202 at
# 15 ps (trials of this step).
set revision_setup_margin 30
set before [snapshot $block]

# Far loads of the new flops. Each new flop stands at its clock leaf beside
# the predicate logic that reads it, and its register read-back lies about
# 40 um away. In run r11 the SDFHx1 drove that wire itself: its routed output
# net reached 31 fF and 400 ps of slew, and setup missed by 182 ps on the
# predicate path behind it (design review finding 46), where the estimate
# from placement had seen one slew miss. Here the loads further than
# revision_split_um from a new flop move onto a buffer beside it, so that the
# flop drives only the logic next to it, and the buffer the long wire.
set revision_split_um 15
set revision_split_cell BUFx4f_ASAP7_75t_R
set split_buffers 0
foreach inst [$block getInsts] {
  if {![is_register $inst] || [dict exists $base_cells [$inst getName]]} {
    continue
  }
  set output [get_nets -of_objects [get_pins [$inst getName]/QN]]
  lassign [center $inst] fx fy
  set far {}
  foreach pin [get_pins -of_objects $output -filter "direction == input"] {
    set span [expr {[distance [center [sta::sta_to_db_inst [$pin instance]]] [list $fx $fy]] / double($micron)}]
    if {$span > $revision_split_um} {
      lappend far $pin
    }
  }
  if {![llength $far]} {
    continue
  }
  incr split_buffers
  set name [new_name [regsub {[^/]*$} [$inst getName] {}] eco_split]
  insert_buffer -buffer_cell $revision_split_cell -net $output -load_pins $far \
    -location [list [expr {$fx / double($micron)}] [expr {$fy / double($micron)}]] -buffer_name $name -net_name ${name}_net
  est::estimate_parasitic_net $output
  est::estimate_parasitic_net [get_nets -of_objects [lindex $far 0]]
  puts "eco: [$inst getName] drives [llength $far] loads over $revision_split_um um away through $name"
}
puts "eco: $split_buffers buffers at the new flops' outputs"

# Estimate every changed net again at a detour factor, and time it
proc estimate_changed {factor} {
  global wire_resistance wire_capacitance patch_nets block before
  set_wire_rc -signal -resistance [expr {$wire_resistance * $factor}] -capacitance [expr {$wire_capacitance * $factor}]
  set estimated 0
  foreach name [concat $patch_nets [dict keys [changed_nets $block $before]]] {
    set net [get_nets -quiet $name]
    if {[llength $net]} {
      est::estimate_parasitic_net $net
      incr estimated
    }
  }
  sta::delays_invalid
  lassign [slack_summary] setup hold test
  puts [format "eco: %d changed nets estimated at %s times the platform's wire values: setup %.1f ps at ss, hold %.1f ps at ff, shift and capture hold %.1f ps" $estimated $factor $setup $hold $test]
}
repair_timing -setup -setup_margin $revision_setup_margin -sequence "vt_swap,sizeup"
estimate_changed $revision_detour
estimate_changed $revision_median_detour
repair_design
repair_timing -setup -setup_margin $revision_setup_margin
lassign [count_changes $block $base_cells] added moved resized removed
puts "eco: after the setup repair, against the base, $added cells added, $moved moved, $resized resized, $removed removed"
estimate_changed 1.0
repair_timing -hold -hold_margin $eco_hold_margin
foreach mode {shift capture} {
  read_mode $mode
  repair_timing -hold -hold_margin $eco_hold_margin
}
read_mode func
foreach object $held {
  $object setDoNotTouch 0
}

# Legalize the new cells with every cell that stands where it stood locked,
# resized ones included, since a base cell that moves counts against the
# ECO's cell limit. Where a resized cell then overlaps a neighbour, only the
# unchanged cells stay locked.
proc legalize {block before keep_resized} {
  set db [ord::get_db]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    lassign [dict get $before $name] master x y
    # A cell swapped to another threshold flavour keeps its width
    set same_width [expr {[[$db findMaster $master] getWidth] == [[$inst getMaster] getWidth]}]
    if {[list $x $y] eq [$inst getLocation] && ($keep_resized || $same_width)} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set failed [catch {
    detailed_placement -max_displacement {100 100}
    check_placement
  } message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {$failed} {
    puts "eco: legalization with [llength $locked] cells locked failed ($message)"
  }
  return [expr {!$failed}]
}
if {![legalize $block $before 1]} {
  legalize $block $before 0
  check_placement
}

# Count the change against the base before the route. Over the limit, every
# base cell that the legalization moved goes back to its own cell and place,
# the new cells are legalized around them, and the count is taken again;
# still over the limit, the step stops here rather than after the route.
lassign [count_changes $block $base_cells] added moved resized removed
puts "eco: after the repair, against the base, $added cells added, $moved moved, $resized resized, $removed removed"
if {$added + $moved > $cell_limit} {
  set restored 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[is_fill $inst] || ![dict exists $base_cells $name]} {
      continue
    }
    lassign [dict get $base_cells $name] master x y
    if {[list $x $y] ne [$inst getLocation]} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      $inst setLocation $x $y
      incr restored
    }
  }
  puts "eco: $restored moved base cells put back as they were in the base"
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $base_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement {100 100}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  lassign [count_changes $block $base_cells] added moved resized removed
  puts "eco: after putting them back, $added cells added, $moved moved, $resized resized, $removed removed"
  if {$added + $moved > $cell_limit} {
    write_db $build/6_final-failed.odb
    error "the ECO adds and moves [expr {$added + $moved}] cells, more than $cell_limit"
  }
}

# Route every net again, each along its saved guides unless the repair
# changed it. Routes of only the changed nets around the kept wires stalled,
# here on a trial of the patch at about 400 violations and in the base's
# timing ECO at 925 (run r09b), and every net routed along fresh guides moved
# the base's worst setup path by 54 ps (run r09d).
lassign [count_changes $block $before] repair_added repair_moved repair_resized repair_removed
puts "eco: repair added $repair_added cells, moved $repair_moved, resized $repair_resized, removed $repair_removed"
global_route -end_incremental -congestion_report_file $reports/eco_repair_congestion.rpt
# A cell that the repair only resized, and that the legalization left within
# eco_guide_keep_um of its place, keeps its nets' guides, as in the base's
# timing ECO stage
lassign [restore_guides $block $saved_guides $saved_pins [changed_nets $block $before $eco_guide_keep_um]] guides_kept guides_new
puts "eco: $guides_kept nets keep their guides, $guides_new take new ones"
puts "eco: wires of [destroy_signal_wires $block] signal nets destroyed"
file delete $reports/eco_repair_drc.rpt
detailed_route -output_drc $reports/eco_repair_drc.rpt -drc_report_iter_step 5 -verbose 1 -droute_end_iter $route_end_iteration
set violations [route_violations $reports/eco_repair_drc.rpt]

# Keep the routed database before the fill, so that a later failure does
# not take the route with it (run r13 lost a clean route to the fill)
write_db $build/6_routed.odb

# Fill every free site, in each threshold flavour, super-low included: the
# filler placement needs a filler of each implant that the rows hold, and
# stopped with DPL-0050 (no fillers for SLVTN) in run r13
set fill_masters {}
foreach vt [concat $platform_vts SL] {
  foreach name $finish_fill_cells {
    lappend fill_masters $name$vt
  }
}
set cells_before_fill [llength [$block getInsts]]
filler_placement $fill_masters
set fill_cells [expr {[llength [$block getInsts]] - $cells_before_fill}]
check_placement
global_connect
check_supply_pins $block
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Count the whole change against the base
lassign [count_changes $block $base_cells] added moved resized removed
puts "eco: against the base, $added cells added, $moved moved, $resized resized, $removed removed; $fill_cells fill cells"
if {$violations > 0} {
  write_db $build/6_final-failed.odb
  error "detailed route after repair ended with $violations violations, see $reports/eco_repair_drc.rpt"
}
if {$added + $moved > $cell_limit} {
  write_db $build/6_final-failed.odb
  error "the ECO adds and moves [expr {$added + $moved}] cells, more than $cell_limit"
}

# Write the views before extraction, which drops the router's patches
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells $fill_masters $build/6_final.v

# Timing of the final database
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build/6_final.spef
}
lassign [slack_summary] setup_after hold_after test_after
report_checks -scenes ss -path_delay max -group_path_count 10 -fields {slew capacitance fanout} > $reports/eco_setup.txt
report_checks -scenes ff -path_delay min -group_path_count 10 -fields {slew capacitance fanout} > $reports/eco_hold.txt
set summary [open $reports/eco_final.txt w]
puts $summary [format "before repair: setup %.1f ps at ss, hold %.1f ps at ff, shift and capture hold %.1f ps" $setup_before $hold_before $test_before]
puts $summary [format "final:         setup %.1f ps at ss, hold %.1f ps at ff, shift and capture hold %.1f ps" $setup_after $hold_after $test_after]
set slvt 0
foreach inst [$block getInsts] {
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
puts $summary "against the base: cells added $added, moved $moved, resized $resized, removed $removed; fill cells $fill_cells; router violations $violations; SLVT cells $slvt"
close $summary
puts [exec cat $reports/eco_final.txt]
