import argparse
import pathlib
import sys

import klayout.db as db


def reader_options(technology_file, lef_files, layouts):
    technology = db.Technology()
    technology.load(str(technology_file))
    options = technology.load_layout_options
    config = options.lefdef_config

    # the technology file names its LEF relative to a DEF's folder, so every path is given in full
    config.paths_relative_to_cwd = True
    config.lef_files = [str(pathlib.Path(path).resolve()) for path in lef_files]
    config.read_lef_with_def = False
    config.macro_layout_files = [str(pathlib.Path(path).resolve()) for path in layouts]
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
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--cells", action="append", default=[], help="GDS of the kit's cells and of hardened blocks")
    parser.add_argument("--black-box", action="append", default=[], help="macro that has no layout")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    options = reader_options(pathlib.Path(arguments.technology), arguments.lef, arguments.cells)
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"gds: no cell {arguments.top} in {arguments.def_file}")

    # every placed cell comes from a layout, but for the black boxes, which stay empty
    empty = sorted(cell.name for cell in layout.each_cell()
                   if cell.cell_index() != top.cell_index() and cell.is_empty()
                   and not cell.name.startswith("VIA") and cell.name not in arguments.black_box)
    if empty:
        sys.exit(f"gds: {len(empty)} cells without layout, such as {', '.join(empty[:5])}")
    for name in arguments.black_box:
        cell = layout.cell(name)
        if cell is not None and not cell.is_empty():
            cell.clear()
    for path in arguments.cells:
        stem = pathlib.Path(path).stem
        cell = layout.cell(stem)
        if cell is not None and cell.is_empty():
            sys.exit(f"gds: block {stem} came without its layout from {path}")

    # port shapes are drawn metal too, so that the level above may land its wires anywhere on them
    pins_datatype = options.lefdef_config.pins_datatype
    routing_datatype = options.lefdef_config.routing_datatype
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != pins_datatype:
            continue
        shapes = top.shapes(index)
        top.shapes(layout.layer(info.layer, routing_datatype)).insert(shapes)
        copied += shapes.size()

    orphans = [cell.name for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
    for name in orphans:
        layout.prune_cell(layout.cell(name).cell_index(), -1)

    layout.write(arguments.out)
    blocks = {}
    for instance in top.each_inst():
        name = instance.cell.name
        if name in arguments.black_box or pathlib.Path(name).stem in [pathlib.Path(path).stem for path in arguments.cells]:
            blocks[name] = blocks.get(name, 0) + 1
    listed = ", ".join(f"{count} {name}" for name, count in sorted(blocks.items()))
    print(f"gds: {arguments.out} with {len(list(top.each_inst()))} instances ({listed}), "
          f"{copied} port shapes drawn, {len(orphans)} unused cells dropped")


if __name__ == "__main__":
    main()
