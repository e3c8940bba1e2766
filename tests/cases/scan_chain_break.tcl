# Stitched database with one broken scan chain, a planted fault
read_db $::env(CHECK_SOURCE)
set block [ord::get_db_block]

# Pick the first flop, by name, whose scan input comes straight from another
# flop's QN, so that the break falls inside a chain
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set flops [$inst getName] $inst
  }
}
set victim ""
foreach name [lsort [dict keys $flops]] {
  set inst [dict get $flops $name]
  set scan_net [[$inst findITerm SI] getNet]
  if {$scan_net eq "NULL"} {
    continue
  }
  foreach iterm [$scan_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "QN" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      set victim $inst
    }
  }
  if {$victim ne ""} {
    break
  }
}
if {$victim eq ""} {
  error "no flop on a chain to break"
}

# Move its scan input onto its own data net
set scan_input [$victim findITerm SI]
set data_net [[$victim findITerm D] getNet]
$scan_input disconnect
$scan_input connect $data_net
puts "scan fault: [$victim getName] SI now on [$data_net getName]"

write_db $::env(CHECK_DATABASE)
