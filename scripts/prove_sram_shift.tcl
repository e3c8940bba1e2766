# SRAM idle in shift
yosys -import

# Prove, for each wrapper given, that the macro's chip enable is low whenever scan_en is 1
foreach file $::env(PROVE_FILES) {
  design -reset
  read_liberty -lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
  read_liberty -lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib
  read_slang --top [file rootname [file tail $file]] $file
  yosys proc
  opt_clean
  puts "prove: $file"

  # Check that the wire under proof drives the macro's chip enable
  select -assert-count 1 t:fakeram* %x:+\[ce_in\] w:enable %i
  setattr -set keep 1 w:enable
  delete t:fakeram*
  sat -set scan_en 1 -prove enable 0 -verify
}
puts "prove: PASS"
