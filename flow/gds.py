import glob
import os
import re
import sys

import pya

# run as: klayout -zz -r flow/gds.py -rd def_file=DEF -rd out=GDS -rd platform=DIR
# the register files have no layout of their own and stay empty cells
allow_empty = re.compile(r"fakeregfile_.*")
vts = ["R", "L", "SL"]

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options

# LEF paths are given in full, since the technology's own count from the DEF's folder
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vts]
lefs += sorted(glob.glob(os.path.join(platform, "lef", "fakeregfile_*.lef")))
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# cell views from the library layouts replace the LEF abstracts; vias stay as the DEF made them
libraries = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in vts]
names = set()
for path in libraries:
    library = pya.Layout()
    library.read(path)
    names.update(cell.name for cell in library.each_cell())
for cell in layout.each_cell():
    if cell.name in names or allow_empty.fullmatch(cell.name):
        cell.clear()
for path in libraries:
    layout.read(path)

missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not allow_empty.fullmatch(cell.name):
        missing.append(cell.name)
if missing:
    print("gds: no layout for " + ", ".join(sorted(missing)))
    sys.exit(1)

# only the design's own tree goes out
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top.name).copy_tree(top)
result.write(out)
print(f"gds: wrote {out} with {len(list(top.called_cells()))} cells")
