# Trial, not a flow stage (run r21): writes a copy of eco/eco.tcl that stops
# the repair step at its first estimate (the line "eco: before repair") and
# then reports hold at FF in shift mode read both ways: with scan_en free, as
# read_mode leaves it, and with the false path from scan_en that the ECO
# layout and the base's timing ECO stage set. Run with ECO_STEP=repair on the
# patch step's database; it writes nothing under the ECO build folder. Stops
# if the line is not found once.
#
#   python3 scripts/trials/scan_en_hold.py eco/eco.tcl build/trials/scan_en_hold_eco.tcl
import sys

if len(sys.argv) != 3:
    sys.exit("scan_en_hold: give the layout script and the copy to write")
lines = open(sys.argv[1]).read().split("\n")
marks = [i for i, line in enumerate(lines) if line.startswith('puts [format "eco: before repair')]
if len(marks) != 1:
    sys.exit("scan_en_hold: %s has %d 'eco: before repair' lines, not one" % (sys.argv[1], len(marks)))
report = """
foreach {label reading} {{scan_en free} read_mode {false path from scan_en} read_eco_mode} {
  $reading shift
  puts "trial: shift, $label: worst hold at ff [format %.2f [sta::worst_slack -min -scene ff]] ps"
  report_checks -scenes ff -path_delay min -group_path_count 2 -endpoint_path_count 1 -format end
}
read_eco_mode capture
puts "trial: capture: worst hold at ff [format %.2f [sta::worst_slack -min -scene ff]] ps"
report_checks -scenes ff -path_delay min -group_path_count 2 -endpoint_path_count 1
exit
"""
open(sys.argv[2], "w").write("\n".join(lines[: marks[0] + 1]) + "\n" + report)
