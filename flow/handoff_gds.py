import sys

import klayout.db as db

# run as: python3 flow/handoff_gds.py GDS REFERENCE TOP
# The reference is streamed again from the routed database's DEF. The two layouts must hold the same
# cells, each with the same shapes on every layer, the same texts and the same placements.
gds_path, reference_path, top_name = sys.argv[1:4]
failures = []


def fail(message):
    print(f"handoff_gds: FAIL {message}")
    failures.append(message)


def placements(cell, layout):
    found = []
    for instance in cell.each_inst():
        array = instance.cell_inst
        found.append((layout.cell(instance.cell_index).name, str(array.trans), array.na, array.nb,
                      str(array.a), str(array.b)))
    return sorted(found)


def texts(shapes):
    return sorted((shape.text_string, str(shape.text_trans)) for shape in shapes.each(db.Shapes.STexts))


layouts = {}
for name, path in (("gds", gds_path), ("reference", reference_path)):
    layout = db.Layout()
    layout.read(path)
    layouts[name] = layout
gds = layouts["gds"]
reference = layouts["reference"]

if gds.dbu != reference.dbu:
    fail(f"database unit {gds.dbu} against {reference.dbu} um")
tops = [cell.name for cell in gds.top_cells()]
if tops != [top_name]:
    fail(f"top cells {tops}, not {top_name}")

cells = {cell.name for cell in gds.each_cell()}
reference_cells = {cell.name for cell in reference.each_cell()}
for name in sorted(reference_cells - cells)[:5]:
    fail(f"cell {name} is missing")
for name in sorted(cells - reference_cells)[:5]:
    fail(f"cell {name} is not in the database")

# layers by number and datatype
layers = {}
for index in reference.layer_indexes():
    info = reference.get_info(index)
    layers[(info.layer, info.datatype)] = [None, index]
for index in gds.layer_indexes():
    info = gds.get_info(index)
    layers.setdefault((info.layer, info.datatype), [None, None])[0] = index

shapes_compared = 0
differences = {}
for name in sorted(cells & reference_cells):
    cell = gds.cell(name)
    reference_cell = reference.cell(name)
    if placements(cell, gds) != placements(reference_cell, reference):
        fail(f"cell {name} places other cells than in the database")
    for key, (index, reference_index) in sorted(layers.items()):
        mine = db.Shapes() if index is None else cell.shapes(index)
        theirs = db.Shapes() if reference_index is None else reference_cell.shapes(reference_index)
        shapes_compared += mine.size()
        xor = db.Region(mine) ^ db.Region(theirs)
        if not xor.is_empty() or texts(mine) != texts(theirs):
            differences.setdefault(key, []).append(name)

for (layer, datatype), names in sorted(differences.items()):
    fail(f"layer {layer}/{datatype} differs in {len(names)} cells ({', '.join(names[:3])})")

print(f"handoff_gds: {gds_path} cells {len(cells)}, layers {len(layers)}, shapes {shapes_compared},"
      f" layers that differ {len(differences)}")
if failures:
    print("handoff_gds: FAIL")
    sys.exit(1)
print("handoff_gds: pass")
