# Fill and final views
source flow/settings.tcl
source flow/platform.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports

read_db $build/5_4_pad.odb
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set cells_before [llength [$block getInsts]]

# Fill every free site, in each threshold flavour, since the filler placer
# matches each gap to its neighbours' implant. Fill cells carry only the
# rails, so they go in after routing without touching a wire, which decap
# cells would.
set fill_masters {}
foreach vt $platform_vts {
  foreach name $finish_fill_cells {
    lappend fill_masters $name$vt
  }
}
filler_placement $fill_masters
set fill_cells [expr {[llength [$block getInsts]] - $cells_before}]
check_placement

# Check that the rows hold no free site
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + wide([$box dx]) * [$box dy]}]
}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + wide([$master getWidth]) * [$master getHeight]}]
  }
}
if {$cell_area != $row_area} {
  error [format "rows hold %.3f um2 of free sites after fill" [expr {($row_area - $cell_area) / double($micron * $micron)}]]
}

# Supplies of the fill cells, then the grid
global_connect
check_supply_pins $block
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Write the views. The database and DEF are written before any extraction,
# which would drop the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells $fill_masters $build/6_final.v

set summary [open $reports/finish.txt w]
puts $summary "fill cells $fill_cells, cells in all [llength [$block getInsts]]"
puts $summary "every row site filled, VDD and VSS grids checked"
close $summary
puts [exec cat $reports/finish.txt]
