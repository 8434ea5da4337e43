# klayout -zz -r scripts/trunk_picture.py -rd before=TSV -rd after=TSV -rd x=UM -rd y=UM -rd size=UM -rd out=PNG
import csv

import pya

before_path = globals()["before"]
after_path = globals()["after"]
center_x = float(globals()["x"])
center_y = float(globals()["y"])
size = float(globals()["size"])
image = globals()["out"]


def segments(path):
    with open(path) as listed:
        return list(csv.DictReader(listed, delimiter="\t"))


def key(row):
    return (row["net"], row["layer"], row["x0"], row["y0"], row["x1"], row["y1"])


# grey at the rule's width, green widened since the start layout, red narrow, blue off met3 and met4
narrow_before = {key(row) for row in segments(before_path) if row["class"] not in ("ruled", "off_layer")}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("trunk")
kinds = {
    "ruled": (layout.layer(1, 0), 0x909090),
    "widened": (layout.layer(2, 0), 0x00a000),
    "narrow": (layout.layer(3, 0), 0xe00000),
    "off_layer": (layout.layer(4, 0), 0x0030e0),
    "root": (layout.layer(5, 0), 0x000000),
}

# segments drawn 1 um wide at least, so that they show at the picture's scale
half = max(0.5, size / 1200)
left, right = center_x - size / 2, center_x + size / 2
bottom, top_edge = center_y - size / 2, center_y + size / 2
for row in segments(after_path):
    x0, y0, x1, y1 = (float(row[name]) for name in ("x0", "y0", "x1", "y1"))
    if x1 < left or x0 > right or y1 < bottom or y0 > top_edge:
        continue
    if row["class"] == "ruled":
        kind = "widened" if key(row) in narrow_before else "ruled"
    elif row["class"] == "off_layer":
        kind = "off_layer"
    else:
        kind = "narrow"
    top.shapes(kinds[kind][0]).insert(pya.DBox(x0 - half, y0 - half, x1 + half, y1 + half))
top.shapes(kinds["root"][0]).insert(pya.DBox(center_x - 3 * half, center_y - 3 * half, center_x + 3 * half, center_y + 3 * half))

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()
for name in ("ruled", "widened", "narrow", "off_layer", "root"):
    layer, color = kinds[name]
    info = layout.get_info(layer)
    node = pya.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(pya.DBox(left, bottom, right, top_edge))
view.save_image(image, 800, 800)
