#!/usr/bin/env python3
"""Layers that differ between two GDS files of one block: the masks a metal revision remakes."""
import argparse
import re
import sys
from collections import Counter

import klayout.db as db

# datatypes that are not drawn on a mask
TEXT_DATATYPES = {2}


def layer_names(path):
    names = {}
    text = open(path).read()
    for match in re.finditer(r"<source>(\d+)/(\d+)@1</source>", text):
        layer, datatype = int(match.group(1)), int(match.group(2))
        names.setdefault(layer, None)
    for match in re.finditer(r"<name>(\d+)\s*/\s*(\d+)\s+(\S+)", text):
        names[int(match.group(1))] = match.group(3)
    return names


def cell_layers(layout, cell, memo):
    """(layer, datatype) pairs that a cell draws on, its children's included"""
    if cell.cell_index() in memo:
        return memo[cell.cell_index()]
    found = set()
    for index in layout.layer_indexes():
        if not cell.bbox_per_layer(index).empty():
            info = layout.get_info(index)
            found.add((info.layer, info.datatype))
    memo[cell.cell_index()] = found
    return found


def instances(cell):
    found = Counter()
    for inst in cell.each_inst():
        found[(inst.cell.name, str(inst.cplx_trans), inst.is_regular_array(), str(inst.a), str(inst.b), inst.na, inst.nb)] += 1
    return found


def shapes(layout, cell, layer, datatype):
    index = layout.find_layer(layer, datatype)
    region = db.Region()
    texts = set()
    if index is None:
        return region, texts
    region.insert(cell.shapes(index))
    for shape in cell.shapes(index).each():
        if shape.is_text():
            texts.add((shape.text_string, str(shape.text_trans)))
    return region, texts


def move_one(source, copy, top_name):
    layout = db.Layout()
    layout.read(source)
    top = layout.cell(top_name)
    for inst in top.each_inst():
        if re.match(r"(NAND|NOR|AND|OR|INV|BUF)\w*_ASAP7", inst.cell.name):
            inst.transform(db.Trans(db.Vector(round(0.054 / layout.dbu), 0)))
            print(f"masks: moved {inst.cell.name} by one site")
            break
    else:
        raise SystemExit("masks: no standard cell to move")
    layout.write(copy)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base")
    parser.add_argument("--revision")
    parser.add_argument("--move-one", nargs=2, metavar=("GDS", "COPY"),
                        help="write a copy with one standard cell moved by a site, and stop")
    parser.add_argument("--top", required=True)
    parser.add_argument("--layers", required=True, help="the kit's layer properties, for layer names")
    parser.add_argument("--allowed", nargs="+", required=True, help="layer names the revision may change")
    parser.add_argument("--target", nargs="+", default=[], help="layer names the plan meant it to change, for a note")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    if args.move_one:
        move_one(*args.move_one, args.top)
        return
    names = layer_names(args.layers)
    base = db.Layout()
    base.read(args.base)
    revision = db.Layout()
    revision.read(args.revision)
    base_top = base.cell(args.top)
    revision_top = revision.cell(args.top)
    if base_top is None or revision_top is None:
        print(f"check: FAIL  masks: no top cell {args.top} in one of the files")
        sys.exit(1)
    if abs(base.dbu - revision.dbu) > 1e-12:
        print("check: FAIL  masks: the files have different database units")
        sys.exit(1)

    differ = {}

    def note(pair, why):
        differ.setdefault(pair, []).append(why)

    # cells by name: the library cells must be the same in both
    base_cells = {cell.name: cell for cell in base.each_cell()}
    revision_cells = {cell.name: cell for cell in revision.each_cell()}
    memo_base = {}
    memo_revision = {}
    for name in sorted(set(base_cells) | set(revision_cells)):
        if name == args.top:
            continue
        if name not in base_cells or name not in revision_cells:
            continue
        one, other = base_cells[name], revision_cells[name]
        pairs = cell_layers(base, one, memo_base) | cell_layers(revision, other, memo_revision)
        for layer, datatype in sorted(pairs):
            first, _ = shapes(base, one, layer, datatype)
            second, _ = shapes(revision, other, layer, datatype)
            if not (first ^ second).is_empty():
                note((layer, datatype), f"cell {name} drawn differently")
        if instances(one) != instances(other):
            for pair in cell_layers(base, one, memo_base) | cell_layers(revision, other, memo_revision):
                note(pair, f"cell {name} holds other instances")

    # instances of the top cell: cells, vias and macros in their places
    first, second = instances(base_top), instances(revision_top)
    changed = (first - second) + (second - first)
    moved_cells = Counter()
    for key, count in changed.items():
        name = key[0]
        source = revision_cells.get(name) or base_cells.get(name)
        layout = revision if name in revision_cells else base
        memo = memo_revision if name in revision_cells else memo_base
        moved_cells[name] += count
        for pair in cell_layers(layout, source, memo):
            note(pair, f"instances of {name}")

    # the top cell's own shapes, layer by layer
    pairs = set()
    for layout in (base, revision):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            pairs.add((info.layer, info.datatype))
    for layer, datatype in sorted(pairs):
        first, first_texts = shapes(base, base_top, layer, datatype)
        second, second_texts = shapes(revision, revision_top, layer, datatype)
        if not (first ^ second).is_empty():
            note((layer, datatype), "top-level shapes")
        elif first_texts != second_texts:
            note((layer, datatype), "top-level labels")

    masks = {}
    for (layer, datatype), reasons in differ.items():
        if datatype in TEXT_DATATYPES:
            continue
        name = names.get(layer) or f"{layer}/{datatype}"
        masks.setdefault(name, set()).update(reasons)
    allowed = set(args.allowed)
    held = sorted(name for name in masks if name not in allowed)
    lines = [f"{name:6s} {'remade' if name in allowed else 'HELD'}: {', '.join(sorted(masks[name])[:4])}"
             for name in sorted(masks, key=lambda item: (item not in allowed, item))]
    if moved_cells:
        top_changes = sorted(moved_cells.items(), key=lambda item: -item[1])[:8]
        lines.append("instances that differ: " + ", ".join(f"{name} {count}" for name, count in top_changes))
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    for line in lines:
        print(f"masks: {line}")
    remade = sorted(name for name in masks if name in allowed)
    beyond = [name for name in remade if args.target and name not in args.target]
    if beyond:
        print(f"masks: note: remade beyond the plan's target of {' '.join(args.target)}: {' '.join(beyond)}")
    if held:
        print(f"check: FAIL  masks: held layers differ: {' '.join(held)}; remade: {' '.join(remade) or 'none'}")
        sys.exit(1)
    print(f"check: PASS  masks: the revision remakes {' '.join(remade) or 'no mask'}; every other layer is the base's")


if __name__ == "__main__":
    main()
