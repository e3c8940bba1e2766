"""Trial, not a flow stage (run r16): routed length against half-perimeter
for the nets that the ECO patch changed.

Each net's routed length is read as its extracted capacitance (the D_NET
total of the SPEF, which the flow writes without pin capacitance) over
0.18 fF/um, about the capacitance per um of M2 to M6 in the platform's
layer values. Nets of 10 um or more between their cells are counted.

    python3 scripts/trials/detour.py HPWL_FILE SPEF_FILE

Stops when no net of the list is found in the SPEF.
"""
import sys

FF_PER_UM = 0.18


def spef_caps(path, wanted):
    caps = {}
    names = {}
    in_map = False
    with open(path) as spef:
        for line in spef:
            if line.startswith('*NAME_MAP'):
                in_map = True
                continue
            if line.startswith('*D_NET'):
                in_map = False
                key, cap = line.split()[1:3]
                name = names.get(key, key).replace('\\', '')
                if name in wanted:
                    caps[name] = float(cap) * 1000.0
                continue
            if in_map and line.startswith('*'):
                parts = line.split(None, 1)
                if len(parts) == 2:
                    names[parts[0]] = parts[1].strip()
    return caps


def main():
    hpwl_file, spef_file = sys.argv[1:3]
    hpwl = {}
    for line in open(hpwl_file):
        name, length, pins = line.split()
        hpwl[name.replace('\\', '')] = (float(length), int(pins))
    caps = spef_caps(spef_file, hpwl)
    if not caps:
        sys.exit(f"detour: no net of {hpwl_file} in {spef_file}")
    rows = sorted((caps[n] / FF_PER_UM / h, caps[n] / FF_PER_UM, h, n)
                  for n, (h, _) in hpwl.items() if n in caps and h >= 10.0)
    if not rows:
        sys.exit("detour: no net of 10 um or more")
    ratios = [r[0] for r in rows]
    def quantile(q):
        return ratios[max(0, int(q * len(ratios)) - 1)]
    print(f"detour: {len(rows)} nets of 10 um or more; routed over half-perimeter: "
          f"median {quantile(0.5):.2f}, 75th percentile {quantile(0.75):.2f}, "
          f"90th {quantile(0.9):.2f}, largest {ratios[-1]:.2f}")
    for ratio, routed, half, name in rows[-5:]:
        print(f"detour: {name} {half:.1f} um apart, about {routed:.0f} um routed ({ratio:.1f} times)")


main()
