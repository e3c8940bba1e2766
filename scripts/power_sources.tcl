# Power sources for sign-off's IR analysis
# Generates signoff/mau_stage.power.toml. The chip's M8 straps cross the
# block's M7 strap pins, one strap per rail every 21.6 um, and each crossing
# feeds the grid.
source flow/settings.tcl

set database $::env(SOURCES_DATABASE)
set output $::env(SOURCES_FILE)
read_db $database
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Place the chip's M8 straps over the core, VSS half a pitch after VDD
set rows {}
foreach {net offset} [list VDD $power_m8_offset VSS [expr {$power_m8_offset + $power_m8_pitch / 2.0}]] {
  set ys {}
  for {set y [expr {[$core yMin] / double($micron) + $offset}]} {$y < [$core yMax] / double($micron)} {set y [expr {$y + $power_m8_pitch}]} {
    lappend ys $y
  }
  dict set rows $net $ys
}

# Take every crossing of an M7 strap with an M8 strap of its own net
set handle [open $output w]
puts $handle "# Made by scripts/power_sources.tcl (make power-sources) from the floorplan's grid. Do not edit."
puts $handle "\[power\]"
foreach net {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
      foreach y [dict get $rows $net] {
        if {$y * $micron >= [$box yMin] && $y * $micron <= [$box yMax]} {
          lappend points [format {["M7", %.3f, %.3f]} $x $y]
        }
      }
    }
  }
  if {[llength $points] < 20} {
    error "only [llength $points] crossings found on $net"
  }
  puts $handle "sources.$net = \[\n  [join $points ",\n  "]\n\]"
  puts "power sources: [llength $points] crossings on $net"
}
close $handle
