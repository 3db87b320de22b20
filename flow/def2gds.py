import re
import sys

import klayout.db as db

# the kit's SRAM views contain these placeholder cells without shapes
EMPTY_ALLOWED = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")


def main(def_file, out_file, top_name, layer_map, lef_files, gds_files):
    options = db.LoadLayoutOptions()
    options.lefdef_config.map_file = layer_map
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.cell(top_name)

    # cell abstracts from LEF give way to the kit's layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in gds_files:
        layout.read(gds)

    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(top_name).copy_tree(top)

    errors = 0
    for cell in result.each_cell():
        if cell.is_empty() and not EMPTY_ALLOWED.match(cell.name):
            print(f"ERROR: cell {cell.name} has no layout")
            errors += 1
    if errors:
        return 1
    result.write(out_file)
    print(f"wrote {out_file} with {result.cells()} cells")
    return 0


if __name__ == "__main__":
    arguments = sys.argv[1:]
    def_file, out_file, top_name, layer_map = arguments[:4]
    lefs = [name for name in arguments[4:] if name.endswith(".lef")]
    gds = [name for name in arguments[4:] if name.endswith(".gds")]
    sys.exit(main(def_file, out_file, top_name, layer_map, lefs, gds))
