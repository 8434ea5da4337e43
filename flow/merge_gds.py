# Streams the final DEF to GDS with the cells' and macros' own layouts.
# Run as: klayout -zz -r flow/merge_gds.py -rd def=D -rd out=G -rd tech=LYT -rd lefs="A B" -rd gds="C D"
import os
import sys

import klayout.db as db

design = globals()["def"]
technology = db.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(design, options)
top = layout.top_cell()

# the abstracts that the DEF reader drew stand in for the real layouts until these are copied over them
wanted = {cell.name: cell for cell in layout.each_cell() if cell.cell_index() != top.cell_index()}
found = set()
for path in gds.split():
    library = db.Layout()
    library.read(path)
    for source in library.each_cell():
        if source.name in wanted and source.name not in found:
            target = wanted[source.name]
            target.clear_shapes()
            target.clear_insts()
            target.copy_tree(source)
            found.add(source.name)
# every cell the LEF files describe must have come from a layout; vias are drawn by the reader
macros = set()
for path in lefs.split():
    with open(path) as lef:
        macros.update(line.split()[1] for line in lef if line.startswith("MACRO "))
placed = {layout.cell(inst.cell_index).name for inst in top.each_inst()}
missing = sorted(name for name in placed if name in macros and name not in found)
if missing:
    print("GDS-STOP no layout for " + " ".join(missing))
    sys.exit(1)

# the port shapes lie on the pin datatype (16); the rule deck and a parent's wires need them on the drawing one (20)
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 16:
        continue
    drawing = layout.layer(info.layer, 20)
    shapes = top.shapes(index)
    copied += shapes.size()
    top.shapes(drawing).insert(shapes)
print("pin shapes copied to datatype 20: %d" % copied)

layout.write(out)
print("wrote %s with %d cells from %d layouts" % (out, len(found), len(gds.split())))
