# Scan flop swap
source flow/settings.tcl
source flow/platform.tcl
set build $::env(FLOW_BUILD)

read_db $build/2_floorplan.odb
set db [ord::get_db]
set block [ord::get_db_block]

# Swap every plain flop for its scan twin, keeping QN. The twin has more
# pins, so it is a new instance under the old name. The reset synchronizers'
# flops stay plain, because test_mode bypasses them and no chain may hold them.
set scan_enable [$block findNet scan_en]
set ground [$block findNet VSS]
set swapped 0
foreach inst [$block getInsts] {
  if {[regexp $scan_unchained [$inst getName]]} {
    continue
  }
  set master_name [[$inst getMaster] getName]
  foreach {plain twin} $scan_twins {
    if {![string match ${plain}_* $master_name]} {
      continue
    }
    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block [$db findMaster [string map [list $plain $twin] $master_name]] ${name}_scan]
    foreach term {CLK D QN} {
      set net [[$inst findITerm $term] getNet]
      [$scan_flop findITerm $term] connect $net
    }
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    [$scan_flop findITerm SE] connect $scan_enable

    # Tie the scan input to ground until the chains are stitched. A tie cell
    # would drive thousands of pins, which repair would buffer for nothing.
    [$scan_flop findITerm SI] connect $ground
    incr swapped
  }
}
global_connect

# Check that no plain flop is left outside the reset synchronizers
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DH|DL)} $name] && ![regexp $scan_unchained [$inst getName]]} {
    error "flop [$inst getName] ($name) has no scan twin"
  }
}
puts "scan: $swapped flops swapped for their scan twins"

write_db $build/2_scan.odb
