#!/usr/bin/env python3
"""Layers on which a cell differs between two GDS files, by flat XOR."""

import argparse
import re
import sys

try:
    import klayout.db as pya
except ImportError as error:
    print(f"layers: FAIL the klayout Python module can't be loaded: {error}")
    sys.exit(1)


def layer_names(properties):
    """Names of the kit's layers, by layer and datatype, from its layer properties."""
    names = {}
    try:
        text = open(properties).read()
    except OSError as error:
        raise SystemExit(f"layers: FAIL can't read {properties}: {error}")
    for match in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(.+?)</name>", text):
        names[(int(match.group(1)), int(match.group(2)))] = match.group(3).strip()
    return names


def read_cell(path, cell_name):
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise SystemExit(f"layers: FAIL can't read {path}: {error}")
    cell = layout.cell(cell_name)
    if cell is None:
        raise SystemExit(f"layers: FAIL {path} has no cell {cell_name}")
    return layout, cell


def flat_region(layout, cell, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    return pya.Region(pya.RecursiveShapeIterator(layout, cell, index))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--layers", required=True, help="the kit's layer properties, for the names")
    args = parser.parse_args()

    names = layer_names(args.layers)
    before, before_cell = read_cell(args.before, args.cell)
    after, after_cell = read_cell(args.after, args.cell)
    keys = set()
    for layout in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    changed = []
    for layer, datatype in sorted(keys):
        name = names.get((layer, datatype), "unnamed")
        old = flat_region(before, before_cell, layer, datatype)
        new = flat_region(after, after_cell, layer, datatype)
        difference = old ^ new
        if difference.is_empty():
            print(f"layers: same    {layer}/{datatype} {name}")
        else:
            area = difference.area() * after.dbu * after.dbu
            print(f"layers: differ  {layer}/{datatype} {name}, {difference.count()} polygons, {area:.3f} um2", flush=True)
            changed.append(f"{layer}/{datatype} {name}")
    print(f"layers: {len(changed)} of {len(keys)} layers differ in {args.cell}: {', '.join(changed) or 'none'}")


if __name__ == "__main__":
    main()
