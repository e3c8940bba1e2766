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

# Swap two cells in five for their SLVT twins
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set db [ord::get_db]
set count 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_[LR]$} $name -> base] || [string match TAPCELL* $base]} {
    continue
  }
  if {[incr count] % 5 < 2} {
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
    }
  }
}

# Crowd C4 by moving every ALU result flop into it
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[string match {u_back/g_slot*} [$inst getName]]} {
    $inst setLocation [expr {[$core xMax] - 4000}] [expr {[$core yMin] + 20000}]
  }
}

write_db $::env(CHECK_DATABASE)
