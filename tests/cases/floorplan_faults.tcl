# Floorplan with planted faults
read_db $::env(CHECK_SOURCE)
set block [ord::get_db_block]

# Turn one macro away from its channel
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *u_match0_way0/* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setPlacementStatus FIRM
  }
}

# Move one header input onto the north edge
set term [$block findBTerm {hdr_in_data[0]}]
set pin [lindex [$term getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
set die [$block getDieArea]
odb::dbBox_create $pin $layer [expr {[$die xMax] / 2 + 5000}] [expr {[$die yMax] - 200}] [expr {[$die xMax] / 2 + 5024}] [expr {[$die yMax]}]

write_db $::env(CHECK_DATABASE)
