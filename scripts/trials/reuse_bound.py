# Trial, not a flow stage (run r14): writes a copy of eco/eco.tcl whose
# hand-over of copied cells to freed base cells skips pairs further apart
# than TRIAL_REUSE_UM, for a run of the patch step alone. Stops if the
# hand-over loop is not found as expected.
#
#   python3 scripts/trials/reuse_bound.py eco/eco.tcl build/trials/reuse_eco.tcl
import sys

if len(sys.argv) != 3:
    sys.exit("reuse_bound: give the layout script and the copy to write")
source = open(sys.argv[1]).read()
anchor = """    if {[dict exists $reused $inst] || [dict exists $reused $base_cell]} {
      continue
    }
"""
bound = """    if {$span > $::env(TRIAL_REUSE_UM) * [[ord::get_db_block] getDbUnitsPerMicron]} {
      continue
    }
"""
if source.count(anchor) != 1:
    sys.exit("reuse_bound: the hand-over loop of %s is not where the trial expects it" % sys.argv[1])
open(sys.argv[2], "w").write(source.replace(anchor, anchor + bound))
