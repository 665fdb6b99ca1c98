#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the cells' own layouts."""

import argparse
import re
import sys

import klayout.db as db


def read_def(def_path, tech_path, lefs):
    technology = db.Technology()
    technology.load(tech_path)
    options = technology.load_layout_options
    # Name every LEF by its full path, since the technology's own list counts from the DEF's folder.
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(def_path, options)
    return layout


def copy_cell_tree(source_layout, source_cell, target_layout, target_cell):
    """Copy a cell's shapes and instances, reusing target cells of the same name."""
    mapping = {source_cell.cell_index(): target_cell.cell_index()}
    fresh = [source_cell.cell_index()]
    for index in source_cell.called_cells():
        name = source_layout.cell(index).name
        existing = target_layout.cell(name)
        if existing is not None and not existing.is_empty():
            mapping[index] = existing.cell_index()
        else:
            target = existing if existing is not None else target_layout.create_cell(name)
            mapping[index] = target.cell_index()
            fresh.append(index)
    for index in fresh:
        source = source_layout.cell(index)
        target = target_layout.cell(mapping[index])
        for layer_index in source_layout.layer_indexes():
            info = source_layout.get_info(layer_index)
            shapes = source.shapes(layer_index)
            if not shapes.is_empty():
                target.shapes(target_layout.layer(info)).insert(shapes)
        for instance in source.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = mapping[array.cell_index]
            target.insert(array)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and blocks")
    parser.add_argument("--gds", action="append", default=[], help="GDS of the kit's cells")
    parser.add_argument("--block-gds", action="append", default=[], help="GDS of a hardened block, by its top cell")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    print(f"gds: reading {args.def_path}")
    layout = read_def(args.def_path, args.tech, args.lef)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"ERROR: the DEF has no cell {args.top}")

    # Clear the abstracts, keeping the vias that the DEF reader made
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()

    # Cells of the kit
    for path in args.gds:
        print(f"gds: cells from {path}")
        kit = db.Layout()
        kit.read(path)
        for cell in kit.each_cell():
            target = layout.cell(cell.name)
            if target is not None and target.is_empty() and target.cell_index() != top.cell_index():
                copy_cell_tree(kit, cell, layout, target)

    # Hardened blocks
    for path in args.block_gds:
        print(f"gds: block from {path}")
        block = db.Layout()
        block.read(path)
        source = block.top_cell()
        target = layout.cell(source.name)
        if target is None:
            sys.exit(f"ERROR: the design does not place the block {source.name}")
        copy_cell_tree(block, source, layout, target)

    # Every placed cell needs a layout
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = 0
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                print(f"gds: {cell.name} has no layout, as allowed")
            else:
                print(f"ERROR: {cell.name} has no layout")
                errors += 1
    if errors:
        sys.exit(1)

    # Keep the top and what it places
    output = db.Layout()
    output.dbu = layout.dbu
    output_top = output.create_cell(args.top)
    copy_cell_tree(layout, top, output, output_top)
    # Write no time stamps, so that the same layout always gives the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    output.write(args.out, options)
    print(f"gds: wrote {args.out} with {len(list(output_top.called_cells()))} cells below {args.top}")


if __name__ == "__main__":
    main()
