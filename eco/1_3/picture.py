import glob
import os
import re

import pya

# run as: klayout -zz -r eco/1_3/picture.py -rd def_file=DEF -rd platform=DIR -rd spares=SPARES -rd nets=NETS
#   -rd out=PNG -rd width=PIXELS
# the routed layout, dimmed, with a ring around each used spare (red) and each rewired net drawn in blue
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ["R", "L", "SL"]]
lefs += sorted(glob.glob(os.path.join(platform, "lef", "fakeregfile_*.lef")))
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
dbu = layout.dbu

marks = layout.layer(1000, 0)
ring = 1.5
used = 0
for line in open(spares):
    fields = line.split()
    if not fields or fields[0].startswith("#") or fields[-1] != "used":
        continue
    x, y = float(fields[3]), float(fields[4])
    outer = pya.Box(int((x - ring) / dbu), int((y - ring) / dbu), int((x + ring) / dbu), int((y + ring) / dbu))
    inner = outer.enlarged(int(-0.4 / dbu), int(-0.4 / dbu))
    top.shapes(marks).insert(pya.Region(outer) - pya.Region(inner))
    used += 1

# the rewired nets' wires from the DEF, widened so that they show at the picture's scale
wanted = {line.strip() for line in open(nets) if line.strip()}
routes = layout.layer(1001, 0)
units = None
drawn = set()
inside = False
current = None
with open(def_file) as file:
    for line in file:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        text = line.strip()
        if text.startswith("- "):
            current = text.split()[1]
        if current in wanted:
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(?:-?\d+\s*)?\)", text)
            last = None
            path = []
            for x, y in points:
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                last = (x, y)
                path.append(pya.Point(int(x / units / dbu), int(y / units / dbu)))
            if len(path) == 2:
                top.shapes(routes).insert(pya.Path(path, int(0.5 / dbu)))
                drawn.add(current)
        if text.endswith(";"):
            current = None
missing = sorted(wanted - drawn)
if used == 0 or missing:
    raise RuntimeError(f"picture: {used} used spares; nets without a drawn wire: {' '.join(missing)}")
print(f"picture: {used} used spares marked and {len(drawn)} rewired nets drawn")

macros = layout.layer(1002, 0)
for instance in top.each_inst():
    if instance.cell.name.startswith("fakeregfile"):
        top.shapes(macros).insert(instance.bbox())

view = pya.LayoutView()
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)


def show(layer, datatype, colour, dither=0):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)


# second metal in grey, the register files outlined, the rewired nets and the used spares on top
show(20, 0, 0xd8d8d8)
show(1002, 0, 0xffffff, 1)
show(235, 0, 0x000000, 1)
show(1001, 0, 0x1050ff)
show(1000, 0, 0xff2020)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
width = int(width)
box = top.bbox()
height = int(width * box.height() / box.width())
view.save_image(out, width, height)
