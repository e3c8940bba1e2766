"""Check that the timing abstracts of the three corners carry their own
clock-to-output delays: at each output pin, the first value of the
rising_edge arc's cell_rise table must grow from FF to TT to SS.

A model written with several corners loaded gave the fast view the slow
corner's clock-to-output, which hides hold misses at the top (the flow
writes each corner in a session of its own for that reason). This check
fails on such a view.

    python3 scripts/check_view_corners.py FF_LIB TT_LIB SS_LIB

Exits 1 on any pin out of order, on a pin that one view lacks, and on a
view with no rising_edge arc.
"""
import re
import sys


def clock_to_output(path):
    """Map each output pin to the first cell_rise value of its rising_edge arc."""
    text = open(path).read()
    arcs = {}
    for pin in re.finditer(r'pin\("?([^")]+)"?\)\s*\{(.*?)\n    \}', text, re.S):
        body = pin.group(2)
        if 'direction : output' not in body:
            continue
        arc = re.search(r'timing_type : rising_edge;\s*cell_rise\([^)]*\)\s*\{[^}]*?values\("([-0-9.eE]+)', body, re.S)
        if arc:
            arcs[pin.group(1)] = float(arc.group(1))
    if not arcs:
        sys.exit(f"check-view-corners: FAIL, no rising_edge arc read in {path}")
    return arcs


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: check_view_corners.py FF_LIB TT_LIB SS_LIB")
    ff, tt, ss = (clock_to_output(path) for path in sys.argv[1:])
    bad = []
    for pin in sorted(ss):
        if pin not in ff or pin not in tt:
            bad.append(f"{pin}: missing from a view")
        elif not ff[pin] < tt[pin] < ss[pin]:
            bad.append(f"{pin}: FF {ff[pin]:.1f}, TT {tt[pin]:.1f}, SS {ss[pin]:.1f} ps")
    for pin in sorted(set(ff) | set(tt)):
        if pin not in ss:
            bad.append(f"{pin}: missing from the SS view")
    if bad:
        for line in bad[:10]:
            print(f"check-view-corners: {line}")
        sys.exit(f"check-view-corners: FAIL, {len(bad)} of {len(ss)} output pins out of order")
    worst = max(ss, key=lambda pin: ss[pin])
    print(f"check-view-corners: pass, {len(ss)} output pins grow from FF to TT to SS "
          f"(slowest {worst}: {ff[worst]:.1f}, {tt[worst]:.1f}, {ss[worst]:.1f} ps)")


main()
