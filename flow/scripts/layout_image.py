import os

import klayout.db as db
import klayout.lay as lay

PLATFORM = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
SRAM = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_sram/lef"

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [PLATFORM + "/lef/sg13g2_tech.lef", PLATFORM + "/lef/sg13g2_stdcell.lef",
                    PLATFORM + "/lef/sg13g2_io.lef", PLATFORM + "/lef/bondpad_70x70.lef",
                    SRAM + "/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef",
                    SRAM + "/RM_IHPSG13_1P_1024x16_c2_bm_bist.lef"]
lefdef.macro_resolution_mode = 1
lefdef.produce_routing = False
lefdef.produce_special_routing = False
source = db.Layout()
source.read(src, options)
top = source.top_cell()

# SHAPES BY KIND
picture = db.Layout()
picture.dbu = source.dbu
cell = picture.create_cell("floorplan")
kinds = ["die", "pad", "sram", "cell", "corner", "band0", "band1", "band2", "band3", "band4",
         "lane0", "lane1", "lane2", "lane3", "crossbar", "metadata", "release", "egress", "registers",
         "clocks", "other"]
layers = {kind: picture.layer(number, 0) for number, kind in enumerate(kinds)}
cell.shapes(layers["die"]).insert(top.bbox())

heatmap = globals().get("heatmap")
overflow = globals().get("overflow")
units = globals().get("units")
for inst in top.each_inst():
    name = inst.cell.name
    if name.startswith("RM_IHPSG13"):
        kind = "sram"
    elif name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
        kind = "pad"
    elif name.startswith("sg13g2_") and "fill" not in name and "decap" not in name \
            and not heatmap and not overflow and not units:
        kind = "cell"
    else:
        continue
    cell.shapes(layers[kind]).insert(inst.cell_inst.bbox(source))

if globals().get("corner"):
    x0, y0, x1, y1 = [float(value) for value in corner.split()]
    cell.shapes(layers["corner"]).insert(db.DBox(x0, y0, x1, y1))

# Congestion overflow
overflow = globals().get("overflow")
if overflow:
    import re
    edges = None
    with open(overflow) as report:
        for line in report:
            found = re.search(r"overflow:(\d+)", line)
            if found:
                edges = int(found.group(1))
            found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if found and edges:
                band = "band%d" % min(4, edges)
                cell.shapes(layers[band]).insert(db.DBox(*[float(value) for value in found.groups()]))
                edges = None

# Unit regions
if units:
    with open(units) as table:
        for line in table:
            label, x0, y0, x1, y1 = line.split()
            cell.shapes(layers[label]).insert(db.DBox(float(x0), float(y0), float(x1), float(y1)))

# Density heatmap
if heatmap:
    with open(heatmap) as table:
        next(table)
        for line in table:
            x0, y0, x1, y1, value = [float(field) for field in line.split(",")]
            band = min(4, int(value // 25)) if value < 100 else 4
            if value >= 10:
                cell.shapes(layers["band%d" % band]).insert(db.DBox(x0, y0, x1, y1))

# STYLES
styles = {"die": (0x404040, 1), "pad": (0x909090, 2), "sram": (0xc04020, 3), "cell": (0x2050c0, 0),
          "corner": (0x20a040, 5), "band0": (0xc8e0ff, 0), "band1": (0x60a0ff, 0),
          "band2": (0xffd040, 0), "band3": (0xff8020, 0), "band4": (0xd00000, 0),
          "lane0": (0x1f77b4, 0), "lane1": (0x17becf, 0), "lane2": (0x2ca02c, 0), "lane3": (0x98df8a, 0),
          "crossbar": (0xff7f0e, 0), "metadata": (0x8c564b, 0), "release": (0xd62728, 0),
          "egress": (0x9467bd, 0), "registers": (0xe377c2, 0), "clocks": (0x000000, 0),
          "other": (0xc7c7c7, 0)}
scratch = out + ".gds"
picture.write(scratch)
view = lay.LayoutView()
view.load_layout(scratch, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    color, dither = styles[kinds[int(properties.source.split("/")[0])]]
    properties.frame_color = color
    properties.fill_color = color
    properties.dither_pattern = dither
    properties.width = 1
    node.next()
view.zoom_fit()
view.save_image(out, int(width), int(int(width) * 0.7))
os.remove(scratch)
