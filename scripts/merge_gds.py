#!/usr/bin/env python3

import argparse
import os
import re
import sys

import klayout.db as db


def cell_shapes(layout, cell):
    found = {}
    for index in layout.layer_indexes():
        region = db.Region(cell.shapes(index))
        texts = sorted(shape.text.string for shape in cell.shapes(index).each() if shape.is_text())
        if not region.is_empty() or texts:
            info = layout.get_info(index)
            found[(info.layer, info.datatype)] = (region, texts)
    return found


def differs(main, main_cell, other, other_cell):
    # Same layers, same merged shapes and same labels, read at the finer of both units.
    mine = cell_shapes(main, main_cell)
    theirs = cell_shapes(other, other_cell)
    if set(mine) != set(theirs):
        return True
    scale = main.dbu / other.dbu
    for key, (region, texts) in mine.items():
        other_region, other_texts = theirs[key]
        if texts != other_texts:
            return True
        if not (region.transformed(db.ICplxTrans(scale)) ^ other_region).is_empty():
            return True
    return False


def main():
    parser = argparse.ArgumentParser(description="streams a routed DEF with its cells and the GDS of each partition")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology of the kit")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell, macro and partition LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS of the kit's cells")
    parser.add_argument("--partition", nargs="*", default=[], metavar="CELL=GDS")
    parser.add_argument("--allow-empty", default="", help="cells that may stay empty, as a regular expression")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # ROUTED TOP
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    # The reader takes a relative LEF path from the DEF's folder, so every path is made absolute.
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: no cell {args.top} in {args.def_file}")

    # The DEF reader draws each master from its LEF. Those shapes go, so that the GDS below fills them.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    # KIT CELLS
    for path in args.gds:
        layout.read(path)

    # PARTITIONS
    # The partition's own GDS brings the kit's cells and vias again. Where a name is taken, the cell
    # already read is kept, and the partition's copy must have the same shapes.
    problems = []
    for entry in args.partition:
        name, _, path = entry.partition("=")
        placeholder = layout.cell(name)
        if placeholder is None or not path:
            sys.exit(f"merge_gds: {entry}: expected CELL=GDS with CELL placed in {args.top}")
        placeholder.name = name + "__abstract"

        partition = db.Layout()
        partition.read(path)
        tops = [cell.name for cell in partition.top_cells()]
        if tops != [name]:
            sys.exit(f"merge_gds: {path} has top cells {tops}, not {name}")
        shared = 0
        for cell in partition.each_cell():
            existing = layout.cell(cell.name)
            if existing is None or existing.is_empty() and cell.is_empty():
                continue
            shared += 1
            if differs(layout, existing, partition, cell):
                problems.append(f"{path}: cell {cell.name} differs from the one of the same name in the top")

        reader = db.LoadLayoutOptions()
        reader.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
        layout.read(path, reader)
        merged = layout.cell(name)
        placed = 0
        for instance in list(top.each_inst()):
            if instance.cell_index == placeholder.cell_index():
                instance.cell_index = merged.cell_index()
                placed += 1
        layout.delete_cell(placeholder.cell_index())
        print(f"merge_gds: {name} from {path}, {len(list(partition.each_cell()))} cells of which {shared} "
              f"were already read, placed {placed} times")
        if not placed:
            problems.append(f"{name} is not placed in {args.top}")

    # OUTPUT
    # Only the tree under the top is written, as the flow's own merge does.
    out = db.Layout()
    out.dbu = layout.dbu
    out.create_cell(args.top).copy_tree(top)
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    for cell in out.each_cell():
        if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
            problems.append(f"cell {cell.name} is empty")
        if cell.name != args.top and cell.parent_cells() == 0:
            problems.append(f"cell {cell.name} is not placed")
    if problems:
        sys.exit("merge_gds: " + "\nmerge_gds: ".join(problems))
    writer = db.SaveLayoutOptions()
    writer.format = "GDS2"
    out.write(args.out, writer)
    print(f"merge_gds: wrote {args.out}, {out.cells()} cells")


if __name__ == "__main__":
    main()
