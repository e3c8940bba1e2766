# Hand-off views: abstract, netlists and parasitics
source flow/settings.tcl
source flow/platform.tcl
source flow/views_common.tcl
set views $::env(VIEWS_DIR)

read_db $views/mau_stage.odb
set block [ord::get_db_block]
if {[$block getName] ne $platform_top} {
  error "the database holds [$block getName], not $platform_top"
}

# Write the abstract, with every layer that the block uses blocked outside its pins
write_abstract_lef -bloat_occupied_layers $views/mau_stage.lef
check_view $views/mau_stage.lef "^MACRO $platform_top\$" "PIN clk\$" "PIN VDD\$" "PIN VSS\$"

# Write the netlists without fill cells, with and without supply pins. The
# ECO revision may hold super-low-threshold fill too.
set fill_masters {}
foreach vt [concat $platform_vts SL] {
  foreach name $finish_fill_cells {
    if {[[ord::get_db] findMaster $name$vt] ne "NULL"} {
      lappend fill_masters $name$vt
    }
  }
}
write_verilog -remove_cells $fill_masters $views/mau_stage.v
check_view $views/mau_stage.v "^module $platform_top\\b"
write_verilog -include_pwr_gnd -remove_cells $fill_masters $views/mau_stage_pg.v
check_view $views/mau_stage_pg.v "^module $platform_top\\b" "^\\s*inout VDD;" "^\\s*inout VSS;"

# Extract after the other views are written, since extraction drops the
# router's patches. The kit has one rule set, so the three corners' SPEF
# files carry the same parasitics.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  error "the database has no detailed routes to extract"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {ss tt ff} {
  write_spef $views/mau_stage_$corner.spef
  set nets [check_view $views/mau_stage_$corner.spef {^\*D_NET }]
  if {$nets < $routed} {
    error "mau_stage_$corner.spef holds $nets nets, and the database has $routed routed signal nets"
  }
  puts "views: $corner parasitics of $nets nets, $routed routed signal nets in the database"
}
