# Layout picture from a placement dump
#
# Run as: klayout -zz -r scripts/layout_png.py -rd tsv=PLACE.tsv -rd png=OUT.png

import pya

UNITS = [
    ("u_ftq0", "#1f77b4"), ("u_ftq1", "#4a98d0"), ("u_lookup0", "#ff7f0e"), ("u_lookup1", "#ffa64d"),
    ("u_history", "#2ca02c"), ("u_arbiter", "#d62728"), ("u_update", "#9467bd"), ("u_tables", "#8c564b"),
    ("u_mbist", "#e377c2"), ("u_tap", "#e377c2"), ("u_csr", "#e377c2"), ("u_clock_reset", "#e377c2"),
]
SPARE_COLOR = "#000000"
OTHER_COLOR = "#a0a0a0"
MACRO_COLOR = "#404040"

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("bpu")
groups = {}
colors = {}

# Make one layer for each unit, one for the rest and one for the macros
for number, (unit, color) in enumerate(UNITS + [("other", OTHER_COLOR), ("spare", SPARE_COLOR), ("macro", MACRO_COLOR),
                                                ("die", "#000000")]):
    groups[unit] = layout.layer(number + 1, 0)
    colors[unit] = color

# Read the dump and draw each instance on its unit's layer
print(f"layout_png: reading {tsv}")
count = 0
with open(tsv) as dump:
    for line in dump:
        kind, name, x0, y0, x1, y1 = line.rstrip("\n").split("\t")
        box = pya.DBox(float(x0), float(y0), float(x1), float(y1))
        if kind == "die":
            top.shapes(groups["die"]).insert(pya.DPath([pya.DPoint(box.left, box.bottom), pya.DPoint(box.right, box.bottom),
                                                        pya.DPoint(box.right, box.top), pya.DPoint(box.left, box.top),
                                                        pya.DPoint(box.left, box.bottom)], 0.4))
            continue
        unit = "macro" if kind == "macro" else "spare" if name.startswith("spare_") else name.split("/")[0]
        top.shapes(groups.get(unit, groups["other"])).insert(box)
        count += 1
print(f"layout_png: {count} instances")

# Render with one solid colour per layer
view = pya.LayoutView()
view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
for unit, layer in groups.items():
    info = layout.get_info(layer)
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = int(colors[unit][1:], 16)
    properties.frame_color = int(colors[unit][1:], 16)
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.max_hier()
view.save_image(png, 1200, 330)
print(f"layout_png: wrote {png}")
