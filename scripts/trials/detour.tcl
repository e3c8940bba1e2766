# Trial, not a flow stage (run r16): for each net that the ECO patch changed,
# the half-perimeter of its cells' centres in um and its number of cell pins,
# read from the ECO revision's final database. scripts/trials/detour.py sets
# these beside each net's routed capacitance from the extraction. Nets with a
# port are left out. Stops on a list without any net of the database.
#
#   DETOUR_DB=build/eco/flow/6_final.odb DETOUR_NETS=build/eco/flow/5_eco_patch.nets \
#   DETOUR_OUT=build/trials/detour_hpwl.txt \
#     openroad -no_init -no_splash -exit scripts/trials/detour.tcl
source flow/settings.tcl
source flow/platform.tcl
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_db $::env(DETOUR_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set list [open $::env(DETOUR_NETS)]
set names [split [string trim [read $list]] \n]
close $list
set out [open $::env(DETOUR_OUT) w]
set found 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  incr found
  if {[llength [$net getBTerms]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    continue
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set hpwl [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
  puts $out [format "%s %.2f %d" $name $hpwl [llength $xs]]
}
close $out
if {$found == 0} {
  error "none of the [llength $names] nets of $::env(DETOUR_NETS) is in $::env(DETOUR_DB)"
}
puts "detour: $found of [llength $names] nets found"
