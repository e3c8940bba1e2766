"""The README's layout picture with its SRAM macros labelled.

Reads the final DEF (die area and the placed fakeram instances) and the
macros' LEF sizes, and has ImageMagick reduce the flow's picture of the die
to WIDTH pixels and write each macro's short name at its centre. Fails on a
DEF without units, die area or macros, and when convert fails.

    python3 scripts/macro_labels.py DEF PICTURE OUTPUT WIDTH COMMENT
"""
import os
import re
import subprocess
import sys


def lef_size(macro):
    lef = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef", macro + ".lef")
    with open(lef) as handle:
        match = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read(), re.M)
    if not match:
        sys.exit("macro-labels: no SIZE in %s" % lef)
    return float(match.group(1)), float(match.group(2))


def short_name(instance):
    # u_front/u_match0_way1/u_ram -> match0 way1; u_front/u_action_memory/u_action0/u_ram -> action0
    parts = [part[2:] if part.startswith("u_") else part for part in instance.split("/")]
    parts = [part for part in parts if part not in ("front", "ram", "action_memory", "program")]
    return " ".join(part.replace("_", " ") for part in parts)


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    def_file, picture, output, width, comment = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4]), sys.argv[5]
    text = open(def_file).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        sys.exit("macro-labels: no UNITS in %s" % def_file)
    units = float(units.group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not die:
        sys.exit("macro-labels: no DIEAREA in %s" % def_file)
    x0, y0, x1, y1 = (float(value) / units for value in die.groups())
    scale = width / (x1 - x0)
    height = round((y1 - y0) * scale)
    sizes = {}
    labels = []
    macros = 0
    for name, macro, x, y, orient in re.findall(
            r"^\s*- (\S+) (fakeram\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", text, re.M):
        if macro not in sizes:
            sizes[macro] = lef_size(macro)
        w, h = sizes[macro]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        cx = (float(x) / units + w / 2 - x0) * scale
        cy = height - (float(y) / units + h / 2 - y0) * scale
        macros += 1
        words = short_name(name).split()
        for row, word in enumerate(words):
            labels.append((cx, cy + (row - (len(words) - 1) / 2) * 11, word))
    if not labels:
        sys.exit("macro-labels: no fakeram instance in %s" % def_file)
    args = ["-font", "DejaVu-Sans-Bold", "-pointsize", "10", "-fill", "black"]
    for cx, cy, word in labels:
        args += ["-draw", "text %d,%d '%s'" % (round(cx - 2.9 * len(word)), round(cy + 4), word)]
    command = ["convert", picture, "-resize", "%dx" % width, "-colors", "64"] + args + ["-set", "comment", comment, output]
    subprocess.run(command, check=True)
    print("macro-labels: %d macros labelled on %s" % (macros, output))


if __name__ == "__main__":
    main()
