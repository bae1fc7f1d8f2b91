import glob
import os

import pya

# run as: klayout -zz -r eco/1_1/picture.py -rd def_file=DEF -rd platform=DIR -rd cells=ECO_CELLS -rd out=PNG
#   -rd width=PIXELS
# the routed layout, dimmed, with a ring around each cell that the ECO added (red) or removed (blue)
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

added = layout.layer(1000, 0)
removed = layout.layer(1001, 0)
ring = 2.0
count = {"added": 0, "removed": 0}
for line in open(cells):
    fields = line.split()
    if not fields or fields[0] not in count:
        continue
    x, y = float(fields[3]), float(fields[4])
    outer = pya.Box(int((x - ring) / dbu), int((y - ring) / dbu), int((x + ring) / dbu), int((y + ring) / dbu))
    inner = outer.enlarged(int(-0.6 / dbu), int(-0.6 / dbu))
    shape = pya.Region(outer) - pya.Region(inner)
    top.shapes(added if fields[0] == "added" else removed).insert(shape)
    count[fields[0]] += 1
print(f"picture: {count['added']} added and {count['removed']} removed cells marked")

# register files as plain blocks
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


# second metal, which most cells' wiring uses, in grey, the register files outlined, the marks on top
show(20, 0, 0xc8c8c8)
show(1002, 0, 0xffffff, 1)
show(235, 0, 0x000000, 1)
show(1001, 0, 0x2060ff)
show(1000, 0, 0xff3030)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
width = int(width)
box = top.bbox()
height = int(width * box.height() / box.width())
view.save_image(out, width, height)
