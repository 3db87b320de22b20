import os
import sys

import klayout.db as db
import klayout.lay as lay

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
def_file = sys.argv[1]
png_file = sys.argv[2]
bin_um = 20.0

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

# die and placed components from the DEF
units = 1000.0
die = None
placed = []
in_components = False
for line in open(def_file):
    words = line.split()
    if words[:2] == ["UNITS", "DISTANCE"]:
        units = float(words[3])
    elif words[:1] == ["DIEAREA"]:
        die = db.DBox(float(words[2]) / units, float(words[3]) / units,
                      float(words[6]) / units, float(words[7]) / units)
    elif words[:1] == ["COMPONENTS"]:
        in_components = True
    elif words[:2] == ["END", "COMPONENTS"]:
        in_components = False
    elif in_components and words[:1] == ["-"] and "(" in words:
        master = words[2]
        at = words.index("(")
        x = float(words[at + 1]) / units
        y = float(words[at + 2]) / units
        orientation = words[at + 4]
        width, height = sizes.get(master, (0.0, 0.0))
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        placed.append((words[1], master, db.DBox(x, y, x + width, y + height)))

# standard cell area per bin, macros as they are
columns = int(die.width() / bin_um) + 1
rows = int(die.height() / bin_um) + 1
area = [[0.0] * columns for _ in range(rows)]
macros = []
for name, master, box in placed:
    if master.startswith("RM_IHPSG13"):
        macros.append((name.replace("\\", "").split(".")[-2], box))
    elif master.startswith("sg13g2_") and "fill" not in master and "decap" not in master:
        column = int((box.center().x - die.left) / bin_um)
        row = int((box.center().y - die.bottom) / bin_um)
        area[row][column] += box.area()

# picture layout: one layer per density band, one for macros, one for the outline
picture = db.Layout()
picture.dbu = 0.001
cell = picture.create_cell("prd")
bands = [0.15, 0.35, 0.55, 0.75, 10.0]
colors = ["#f0f0f0", "#c8d8f0", "#80a8e0", "#3870c0", "#102870"]
band_layers = [picture.layer(100 + index, 0) for index in range(len(bands))]
for row in range(rows):
    for column in range(columns):
        density = area[row][column] / (bin_um * bin_um)
        if density <= 0.0:
            continue
        band = next(index for index, limit in enumerate(bands) if density <= limit)
        x = die.left + column * bin_um
        y = die.bottom + row * bin_um
        cell.shapes(band_layers[band]).insert(db.DBox(x, y, x + bin_um, y + bin_um))
macro_layer = picture.layer(200, 0)
label_layer = picture.layer(202, 0)
for name, box in macros:
    cell.shapes(macro_layer).insert(box)
    label = db.DText(name, db.DTrans(box.center()))
    label.halign = db.HAlign.HAlignCenter
    label.valign = db.VAlign.VAlignCenter
    cell.shapes(label_layer).insert(label)
outline_layer = picture.layer(201, 0)
cell.shapes(outline_layer).insert(db.DPath([die.p1, db.DPoint(die.right, die.bottom), die.p2,
                                            db.DPoint(die.left, die.top), die.p1], 4.0))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#ffffff")
view.set_config("default-text-size", "70")
view.set_config("text-font", "0")
view.set_config("apply-text-trans", "true")
view.set_config("cell-box-visible", "false")
view.show_layout(picture, False)
view.add_missing_layers()
palette = {picture.get_info(layer).layer: color for layer, color in
           list(zip(band_layers, colors)) + [(macro_layer, "#d06030"), (outline_layer, "#000000"),
                                            (label_layer, "#ffffff")]}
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
view.zoom_fit()
view.save_image(png_file, 900, 600)
