import argparse
import re
import sys

import klayout.db as db


def read_routed_def(technology_file, def_file, lef_files):
    technology = db.Technology()
    technology.load(technology_file)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--abstract", default="^$", help="masters that have no layout and keep their LEF view")
    parser.add_argument("--top", required=True)
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    layout = read_routed_def(arguments.tech, arguments.def_file, arguments.lef)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"gds merge: no cell {arguments.top} in {arguments.def_file}")

    # CELL LAYOUTS
    # Each kit cell keeps its name and its instances; its LEF view is replaced by the kit's layout.
    # The via cells that the DEF reader made stay as they are.
    library_cells = set()
    for gds in arguments.cells:
        library = db.Layout()
        library.read(gds)
        library_cells.update(cell.name for cell in library.each_cell())
    masters = {instance.cell.name: instance.cell for instance in top.each_inst()}
    keep_abstract = re.compile(arguments.abstract)
    missing = [name for name in masters
               if name not in library_cells and not keep_abstract.match(name) and re.search(r"_ASAP7_75t_", name)]
    if missing:
        sys.exit(f"gds merge: {len(missing)} cells have no layout, such as {', '.join(sorted(missing)[:5])}")
    replaced = [cell for name, cell in masters.items() if name in library_cells]
    for cell in replaced:
        cell.clear()
    for gds in arguments.cells:
        layout.read(gds)

    # Cells of the kit's libraries that the design does not use are dropped.
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    # PINS ON DRAWN METAL
    # The DEF reader puts the block's pins on the pin datatype alone. They are copied to the drawn
    # datatype of their metal, so that the top's wires meet real metal at the block edge.
    copied = 0
    for info in list(layout.layer_infos()):
        if info.datatype != 251 or info.layer < 19 or info.layer > 90:
            continue
        pin_layer = layout.layer(info)
        drawn_layer = layout.layer(info.layer, 0)
        shapes = top.shapes(pin_layer)
        copied += shapes.size()
        top.shapes(drawn_layer).insert(shapes)

    # No time stamps, so that the same layout always streams to the same bytes.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(arguments.output, options)
    print(f"gds merge: {len(replaced)} kit cells placed from {len(arguments.cells)} libraries, "
          f"{copied} pin shapes copied to drawn metal, written {arguments.output}")


if __name__ == "__main__":
    main()
