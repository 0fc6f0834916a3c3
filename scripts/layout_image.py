import os
import sys

import klayout.db as db
import klayout.lay as lay

# UNITS
# Instance names start with the unit's instance path, so the first path element picks the colour.
groups = [
    ("macro", "#606060"),
    ("stream_in", "#1f77b4"),
    ("engines", "#2ca02c"),
    ("veto", "#d62728"),
    ("state_banks", "#9467bd"),
    ("hardbit_banks", "#8c564b"),
    ("stream_out", "#e377c2"),
    ("registers", "#bcbd22"),
    ("other", "#c7c7c7"),
]
colour = dict(groups)

# READ
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("lilyturf_fec")
layers = {name: layout.layer(index + 1, 0) for index, (name, _) in enumerate(groups)}
die = None
with open(sys.argv[1]) as boxes:
    for line in boxes:
        kind, name, x0, y0, x1, y1 = line.split()
        box = db.Box(int(x0), int(y0), int(x1), int(y1))
        if kind == "die":
            die = box
            continue
        unit = "macro" if kind == "macro" else name.replace("\\", "").split("/")[0].split(".")[0].split("[")[0]
        top.shapes(layers.get(unit, layers["other"])).insert(box)
top.shapes(layout.layer(100, 0)).insert(die)

# DRAW
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()
for name, layer in layers.items():
    props = lay.LayerPropertiesNode()
    props.source = f"{groups.index((name, colour[name])) + 1}/0"
    props.fill_color = int(colour[name][1:], 16)
    props.frame_color = int(colour[name][1:], 16)
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
outline = lay.LayerPropertiesNode()
outline.source = "100/0"
outline.frame_color = 0x000000
outline.dither_pattern = 1
view.insert_layer(view.end_layers(), outline)
view.max_hier()
view.zoom_box(db.DBox(die.left / 1000.0 - 2, die.bottom / 1000.0 - 2, die.right / 1000.0 + 2, die.top / 1000.0 + 2))
view.save_image(sys.argv[2], 1200, 620)
