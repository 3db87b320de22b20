import sys

import klayout.db as db
import klayout.lay as lay

def_file = sys.argv[1]
png_file = sys.argv[2]
bin_um = 20.0

# routing tracks per um across a bin, on the layers that signals use
pitch = {"Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.48, "Metal5": 0.42}
capacity = sum(bin_um / value * bin_um for value in pitch.values())

# die and routed signal wires from the DEF
units = 1000.0
die = None
segments = []
in_nets = False
layer = None
last = None
rectangle = False
for line in open(def_file):
    words = line.split()
    if words[:2] == ["UNITS", "DISTANCE"]:
        units = float(words[3])
    elif words[:1] == ["DIEAREA"]:
        die = db.DBox(float(words[2]) / units, float(words[3]) / units,
                      float(words[6]) / units, float(words[7]) / units)
    elif words[:1] == ["NETS"]:
        in_nets = True
    elif words[:2] == ["END", "NETS"]:
        in_nets = False
    elif in_nets:
        if words[:1] == ["-"]:
            layer = None
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW"):
                layer = words[index + 1]
                last = None
            elif word in ("VIRTUAL", ";"):
                last = None
                if word == ";":
                    layer = None
            elif word == "RECT":
                rectangle = True
            elif word == "(" and rectangle:
                rectangle = False
            elif word == "(" and layer in pitch:
                x = words[index + 1]
                y = words[index + 2]
                point = (float(x) / units if x != "*" else last[0],
                         float(y) / units if y != "*" else last[1])
                if last is not None:
                    segments.append((last, point))
                last = point

# wire length per bin against the tracks of the bin
columns = int(die.width() / bin_um) + 1
rows = int(die.height() / bin_um) + 1
usage = [[0.0] * columns for _ in range(rows)]
for (x1, y1), (x2, y2) in segments:
    length = abs(x2 - x1) + abs(y2 - y1)
    steps = max(1, int(length / bin_um * 2))
    for step in range(steps):
        fraction = (step + 0.5) / steps
        x = x1 + (x2 - x1) * fraction
        y = y1 + (y2 - y1) * fraction
        column = min(columns - 1, max(0, int((x - die.left) / bin_um)))
        row = min(rows - 1, max(0, int((y - die.bottom) / bin_um)))
        usage[row][column] += length / steps
worst = max(max(row) for row in usage) / capacity
print(f"{len(segments)} wire segments, worst bin {worst:.1%} of its tracks")

# picture: one layer per usage band
picture = db.Layout()
picture.dbu = 0.001
cell = picture.create_cell("prd")
bands = [0.1, 0.2, 0.3, 0.4, 0.5, 10.0]
colors = ["#f4f4f4", "#c8e0c8", "#f0e080", "#f0a040", "#e05020", "#900000"]
band_layers = [picture.layer(100 + index, 0) for index in range(len(bands))]
for row in range(rows):
    for column in range(columns):
        share = usage[row][column] / capacity
        band = next(index for index, limit in enumerate(bands) if share <= limit)
        x = die.left + column * bin_um
        y = die.bottom + row * bin_um
        cell.shapes(band_layers[band]).insert(db.DBox(x, y, x + bin_um, y + bin_um))
outline_layer = picture.layer(201, 0)
cell.shapes(outline_layer).insert(db.DPath([die.p1, db.DPoint(die.right, die.bottom), die.p2,
                                            db.DPoint(die.left, die.top), die.p1], 4.0))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(picture, False)
view.add_missing_layers()
palette = {picture.get_info(layer).layer: color for layer, color in
           list(zip(band_layers, colors)) + [(outline_layer, "#000000")]}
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
