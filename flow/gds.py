import argparse
import pathlib
import sys

import klayout.db as db


def reader_options(technology_file, lef_files, cell_layouts):
    technology = db.Technology()
    technology.load(str(technology_file))
    options = technology.load_layout_options
    config = options.lefdef_config

    # the technology file names its LEF relative to a DEF's folder, so every path is given here in full
    config.paths_relative_to_cwd = True
    config.lef_files = [str(path) for path in lef_files]
    config.read_lef_with_def = False
    config.macro_layout_files = [str(path) for path in cell_layouts]
    config.macro_resolution_mode = 2
    config.create_other_layers = False
    config.produce_obstructions = False
    config.produce_blockages = False
    options.lefdef_config = config
    return options


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--technology", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then the cells'")
    parser.add_argument("--cells", action="append", default=[], help="GDS of the standard cells")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    options = reader_options(pathlib.Path(arguments.technology), arguments.lef, arguments.cells)
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"gds: no cell {arguments.top} in {arguments.def_file}")

    # every placed cell must have come from the kit's layouts
    empty = sorted(cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and cell.is_empty()
                   and not cell.name.startswith("VIA"))
    if empty:
        sys.exit(f"gds: {len(empty)} cells without layout, such as {', '.join(empty[:5])}")

    # port shapes are drawn metal too, so that wires of the level above may land anywhere on them
    pins_datatype = options.lefdef_config.pins_datatype
    routing_datatype = options.lefdef_config.routing_datatype
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != pins_datatype:
            continue
        drawn = layout.layer(info.layer, routing_datatype)
        shapes = top.shapes(index)
        top.shapes(drawn).insert(shapes)
        copied += shapes.size()

    orphans = [cell.name for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
    for name in orphans:
        layout.prune_cell(layout.cell(name).cell_index(), -1)

    layout.write(arguments.out)
    print(f"gds: {arguments.out} with {len(list(top.each_inst()))} instances, {copied} port shapes drawn, "
          f"{len(orphans)} unused cells dropped")


if __name__ == "__main__":
    main()
