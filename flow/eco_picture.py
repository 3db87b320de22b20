import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
def_file = sys.argv[1]
png_file = sys.argv[2]
prefix = sys.argv[3] if len(sys.argv) > 3 else "eco1_cell_"
margin_um = 12.0

# cell sizes from the LEF views
sizes = {}
for lef in [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
            os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef")]:
    macro = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

# placed components from the DEF
units = 1000.0
placed = []
in_components = False
for line in open(def_file):
    words = line.split()
    if words[:2] == ["UNITS", "DISTANCE"]:
        units = float(words[3])
    elif words[:1] == ["COMPONENTS"]:
        in_components = True
    elif words[:2] == ["END", "COMPONENTS"]:
        in_components = False
    elif in_components and words[:1] == ["-"] and "(" in words:
        at = words.index("(")
        x = float(words[at + 1]) / units
        y = float(words[at + 2]) / units
        width, height = sizes.get(words[2], (0.0, 0.0))
        if words[at + 4] in ("E", "W", "FE", "FW"):
            width, height = height, width
        placed.append((words[1], words[2], db.DBox(x, y, x + width, y + height)))

# the densest group of new cells, with a margin
new = [box for name, master, box in placed if name.startswith(prefix)]
if not new:
    raise SystemExit(f"{def_file}: no cell named {prefix}*")
center_x = sorted(box.center().x for box in new)[len(new) // 2]
center_y = sorted(box.center().y for box in new)[len(new) // 2]
near = [box for box in new if abs(box.center().x - center_x) < 60 and abs(box.center().y - center_y) < 40]
window = db.DBox()
for box in near:
    window += box
window = window.enlarged(margin_um, margin_um)

picture = db.Layout()
picture.dbu = 0.001
cell = picture.create_cell("eco")
layers = {kind: picture.layer(100 + index, 0) for index, kind in enumerate(["fill", "kept", "new"])}
for name, master, box in placed:
    if not box.overlaps(window):
        continue
    if name.startswith(prefix):
        kind = "new"
    elif "fill" in master:
        kind = "fill"
    else:
        kind = "kept"
    cell.shapes(layers[kind]).insert(box.enlarged(-0.05, -0.05) & window)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(picture, False)
view.add_missing_layers()
colors = {"fill": "#eeeeee", "kept": "#9aa8bc", "new": "#d03020"}
palette = {picture.get_info(layer).layer: colors[kind] for kind, layer in layers.items()}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    color = int(palette[properties.source_layer][1:], 16)
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    view.set_layer_properties(iterator, properties)
    iterator.next()
view.max_hier()
view.zoom_box(window)
view.save_image(png_file, 900, int(900 * window.height() / window.width()))
print(f"{png_file}: {len(near)} of {len(new)} new cells in a window of {window.width():.0f} x {window.height():.0f} um "
      f"at ({window.left:.0f}, {window.bottom:.0f})")
