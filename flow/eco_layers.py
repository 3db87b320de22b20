import sys

import klayout.db as db

# layers whose shapes differ between two streams of one block, by a hierarchical XOR of each layer
before_path, after_path = sys.argv[1:3]
layouts = []
for path in (before_path, after_path):
    layout = db.Layout()
    layout.read(path)
    layouts.append(layout)

store = db.DeepShapeStore()
store.threads = 4
keys = set()
for layout in layouts:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))

changed = 0
for layer, datatype in sorted(keys):
    regions = []
    for layout in layouts:
        index = layout.find_layer(layer, datatype)
        if index is None:
            regions.append(db.Region())
        else:
            regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store))
    difference = regions[0] ^ regions[1]
    count = difference.count()
    area = difference.area() / 1e6
    if count:
        changed += 1
        box = difference.bbox()
        print(f"{layer}/{datatype} differs: {count} polygons, {area:.3f} um2, within "
              f"({box.left / 1000:.2f}, {box.bottom / 1000:.2f}) to ({box.right / 1000:.2f}, {box.top / 1000:.2f}) um")
    else:
        print(f"{layer}/{datatype} equal")
print(f"{changed} of {len(keys)} layers differ")
