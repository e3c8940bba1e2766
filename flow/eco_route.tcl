# Procedures shared by the timing ECO stage and the ECO revision's layout:
# keeping the routed database's global routes for the nets that an ECO
# leaves alone, and routing every net again along them.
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
# resized a cell of). Returns the number of nets that keep their guides and
# the number that take new ones.
proc restore_guides {block saved_guides saved_pins changed} {
  set tech [ord::get_db_tech]
  set kept 0
  set new 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {[dict exists $changed $name] || ![dict exists $saved_guides $name] || ![dict exists $saved_pins $name]
        || [dict get $saved_pins $name] ne [net_pins $net]} {
      incr new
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
  return [list $kept $new]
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
