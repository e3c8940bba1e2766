# GDS stream of the final DEF
import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
top_name = "mau_stage"

# Read the DEF with the platform's layer map. The LEF paths in the
# platform's technology file count from the DEF's folder, so they are given
# here in full, or the vias would be lost with only a warning.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
lef_dir = os.path.join(platform, "lef")
# The cells of every threshold flavour that a revision may use: the base has
# low and regular, the ECO revision's repair may add super-low
flavours = ["L", "R", "SL"]
config.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + [
    os.path.join(lef_dir, "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in flavours] + [
    os.path.join(lef_dir, "fakeram7_64x256.lef"), os.path.join(lef_dir, "fakeram_256x128.lef")]
for lef in config.lef_files:
    if not os.path.exists(lef):
        sys.exit("stream: error, no %s" % lef)
config.read_lef_with_def = False
print("stream: reading", def_file)
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)

# Empty every cell that the DEF brought, vias aside, and fill them from the
# kit's cell GDS
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in [os.path.join(platform, "gds", "asap7sc7p5t_28_%s_220121a.gds" % vt) for vt in flavours]:
    if not os.path.exists(gds):
        sys.exit("stream: error, no %s" % gds)
    print("stream: merging", gds)
    layout.read(gds)

# Copy the top cell's tree alone, which leaves out the kit's unused cells
final = pya.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(top_name)
final_top.copy_tree(top)

# The SRAMs have no layout in the kit and stay empty. Any other empty cell is
# a cell without layout, which fails the stream.
errors = 0
for cell in final.each_cell():
    if cell.is_empty():
        if re.match(r"fakeram", cell.name):
            print("stream: %s has no layout and stays a black box" % cell.name)
        else:
            print("stream: error, %s has no layout" % cell.name)
            errors += 1
    elif cell.cell_index() != final_top.cell_index() and cell.parent_cells() == 0:
        print("stream: error, %s is placed nowhere" % cell.name)
        errors += 1

# Copy each pin shape onto its metal, so that the port is drawn metal and
# not a marker alone
copied = 0
for info in final.layer_infos():
    if info.datatype != 251:
        continue
    pin_layer = final.layer(info)
    metal = final.layer(info.layer, 0)
    shapes = final_top.shapes(pin_layer)
    final_top.shapes(metal).insert(shapes)
    copied += shapes.size()
print("stream: %d pin shapes copied onto their metal" % copied)

cells = sum(1 for _ in final_top.each_inst())
print("stream: %d instances in %s" % (cells, top_name))
if errors:
    print("stream: %d errors, no GDS written" % errors)
    sys.exit(1)
final.write(gds_file)
print("stream: wrote", gds_file)
