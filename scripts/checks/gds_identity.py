#!/usr/bin/env python3
"""Partition layout identity across the slice revisions."""

import argparse
import collections
import os
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from common import CheckError, main_guard, need_file  # noqa: E402

try:
    import klayout.db as pya
except ImportError as error:
    print(f"identity: FAIL the klayout Python module can't be loaded: {error}")
    sys.exit(1)


def read_layout(check, path, what):
    started = time.monotonic()
    layout = pya.Layout()
    try:
        layout.read(need_file(path, what))
    except RuntimeError as error:
        raise CheckError(f"can't read {what} {path}: {error}")
    check.say(f"read {what} {path}: {layout.cells()} cells, dbu {layout.dbu:g} um, "
              f"{time.monotonic() - started:.1f} s")
    return layout


def layer_name(info):
    return f"{info.layer}/{info.datatype}"


def layer_infos(layouts):
    """Every layer and datatype that any of the layouts holds."""
    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    return [pya.LayerInfo(layer, datatype) for layer, datatype in sorted(keys)]


def placement_counts(layout, cell):
    """Number of flat placements of every cell under a cell, itself included."""
    counts = {cell.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = counts.get(index, 0)
        if count:
            for instance in layout.cell(index).each_inst():
                counts[instance.cell_index] = counts.get(instance.cell_index, 0) + count * instance.size()
    return counts


def collect_layer(layout, cell, info, counts, store):
    """Flat shape count, polygons and flat texts of one layer under a cell.

    The polygons are kept hierarchical in the store, because the XOR is then
    several times faster than on flattened regions and just as exact.
    """
    index = layout.find_layer(info)
    if index is None:
        return 0, pya.Region(), collections.Counter()
    shapes = sum(count * layout.cell(child).shapes(index).size() for child, count in counts.items())
    region = pya.Region(pya.RecursiveShapeIterator(layout, cell, index), store)
    texts = collections.Counter(pya.Texts(pya.RecursiveShapeIterator(layout, cell, index)).each())
    return shapes, region, texts


def flat_difference(difference, dbu):
    """Merged polygon count and the lowest, then leftmost, polygon box in um."""
    flat = pya.Region()
    flat.insert(difference)
    flat.merge()
    box = min((polygon.bbox() for polygon in flat.each()), key=lambda box: (box.bottom, box.left))
    return flat.count(), f"({box.left * dbu:.4f}, {box.bottom * dbu:.4f}; {box.right * dbu:.4f}, {box.top * dbu:.4f})"


def placements(check, layout, top_name, label, names):
    """Every placement of the named cells in the top cell, as sorted transformations."""
    top = layout.cell(top_name)
    if top is None:
        check.fail(f"no top cell {top_name} in the {label} GDS")
        return None
    found = {name: [] for name in names}
    for instance in top.each_inst():
        name = instance.cell.name
        if name in found:
            for trans in instance.cell_inst.each_cplx_trans():
                found[name].append((trans.disp.x, trans.disp.y, trans.angle, trans.is_mirror(), trans.mag))
    return {name: sorted(places) for name, places in found.items()}


def describe_place(place, dbu):
    x, y, angle, mirror, mag = place
    text = f"({x * dbu:.3f}, {y * dbu:.3f}) r{angle:g}"
    if mirror:
        text += " mirrored"
    if mag != 1:
        text += f" x{mag:g}"
    return text


def check_placements(check, sources, top_name, copies):
    places = {label: placements(check, layout, top_name, label, copies) for label, layout in sources}
    if any(found is None for found in places.values()):
        return
    (base_label, base_layout), (reduced_label, _) = sources
    dbu = base_layout.dbu
    for name, expected in copies.items():
        for label in (base_label, reduced_label):
            count = len(places[label][name])
            if count != expected:
                check.fail(f"{name}: placed {count} times in the {label} {top_name}, expected {expected}")
        if places[base_label][name] != places[reduced_label][name]:
            check.fail(f"{name}: placements differ between {base_label} and {reduced_label}: "
                       f"{[describe_place(place, dbu) for place in places[base_label][name]]} and "
                       f"{[describe_place(place, dbu) for place in places[reduced_label][name]]}")
        else:
            listed = ", ".join(describe_place(place, dbu) for place in places[base_label][name])
            check.ok(f"{name}: {len(places[base_label][name])} placements in {top_name}, "
                     f"the same in both revisions: {listed}")


def compare_cell(check, name, sources, threads):
    """Layout of one cell in every source, layer by layer, against each other."""
    started = time.monotonic()
    cells = {}
    for label, layout in sources:
        cell = layout.cell(name)
        if cell is None:
            check.fail(f"{name}: no such cell in the {label} GDS")
        elif cell.is_empty() or cell.bbox().empty():
            check.fail(f"{name}: the cell is empty in the {label} GDS")
        else:
            cells[label] = cell
            check.say(f"{name} in {label}: box {cell.dbbox()}, {cell.child_cells()} child cells")
    if len(cells) != len(sources):
        check.fail(f"{name}: layouts not compared")
        return

    labels = [label for label, _ in sources]
    pairs = [(first, second) for index, first in enumerate(labels) for second in labels[index + 1:]]
    dbu = sources[0][1].dbu
    infos = layer_infos([layout for _, layout in sources])
    counts = {label: placement_counts(layout, cells[label]) for label, layout in sources}
    store = pya.DeepShapeStore()
    store.threads = threads
    shapes = {label: 0 for label in labels}
    texts = {label: 0 for label in labels}
    differing = {pair: 0 for pair in pairs}

    # Collect each layer in every source and XOR each pair
    for info in infos:
        layer = {label: collect_layer(layout, cells[label], info, counts[label], store) for label, layout in sources}
        for label in labels:
            shapes[label] += layer[label][0]
            texts[label] += sum(layer[label][2].values())
        faults = []
        for first, second in pairs:
            difference = layer[first][1] ^ layer[second][1]
            if not difference.is_empty():
                differing[(first, second)] += 1
                polygons, box = flat_difference(difference, dbu)
                faults.append(f"{name} {first} and {second}: layer {layer_name(info)} differs in "
                              f"{polygons} polygons, first at {box} um")
            only_first = layer[first][2] - layer[second][2]
            only_second = layer[second][2] - layer[first][2]
            if only_first or only_second:
                differing[(first, second)] += 1
                sample = next(iter(only_first or only_second))
                faults.append(f"{name} {first} and {second}: layer {layer_name(info)} has "
                              f"{sum(only_first.values())} texts only in {first} and {sum(only_second.values())} "
                              f"only in {second}, such as '{sample.string}' at "
                              f"({sample.x * dbu:.4f}, {sample.y * dbu:.4f}) um")
        numbers = ", ".join(f"{layer[label][0]} in {label}" for label in labels)
        check.say(f"{name} {layer_name(info)}: shapes {numbers}, " + ("differs" if faults else "no difference"))
        for fault in faults:
            check.fail(fault)
        if not faults and len({layer[label][0] for label in labels}) > 1:
            check.say(f"note {name} {layer_name(info)}: the same geometry from different shape counts")

    # Sum up each pair
    for first, second in pairs:
        summary = (f"{name} {first} and {second}: {len(infos)} layers, {shapes[first]} and {shapes[second]} "
                   f"shapes, of them {texts[first]} and {texts[second]} texts")
        if differing[(first, second)]:
            check.fail(f"{summary}, {differing[(first, second)]} layers differ")
        else:
            check.ok(f"{summary}, no difference")
    if not shapes[labels[0]]:
        check.fail(f"{name}: no shapes under the cell")
    check.say(f"{name} compared in {time.monotonic() - started:.0f} s")


def run_check(check, args):
    started = time.monotonic()
    partitions = []
    for entry in args.partition:
        name, _, path = entry.partition("=")
        name, _, copies = name.partition("*")
        if not path or not copies.isdigit():
            raise CheckError(f"partition entry {entry} is not CELL*COPIES=GDS")
        partitions.append((name, int(copies), path))

    # Read every file on the same grid
    base = read_layout(check, args.base, "base GDS")
    reduced = read_layout(check, args.reduced, "reduced GDS")
    own = {name: read_layout(check, path, f"{name} GDS") for name, _, path in partitions}
    for label, layout in [("reduced", reduced)] + list(own.items()):
        if layout.dbu != base.dbu:
            raise CheckError(f"dbu of the {label} GDS is {layout.dbu:g} um, the base GDS has {base.dbu:g} um")

    # Match the partitions' placements in the two revisions
    merged = [("base", base), ("reduced", reduced)]
    check_placements(check, merged, args.top, {name: copies for name, copies, _ in partitions})

    # Compare each partition in both revisions and its own GDS
    for name, _, _ in partitions:
        compare_cell(check, name, merged + [("own", own[name])], args.threads)

    check.say(f"run time {time.monotonic() - started:.0f} s")
    names = ", ".join(name for name, _, _ in partitions)
    return check.finish(f"{names} identical in both revisions and their own GDS")


def parse_layer(text):
    layer, _, datatype = text.partition("/")
    if not layer.isdigit() or not datatype.isdigit():
        raise CheckError(f"layer {text} is not LAYER/DATATYPE")
    return pya.LayerInfo(int(layer), int(datatype))


def run_add_box(check, args):
    layout = read_layout(check, args.gds, "GDS")
    cell = layout.cell(args.cell)
    if cell is None:
        raise CheckError(f"no cell {args.cell} in {args.gds}")
    info = parse_layer(args.layer)
    index = layout.find_layer(info)
    if index is None:
        raise CheckError(f"{args.gds} has no layer {args.layer}")

    # Place the box clear of the layer's shapes, so that the XOR gives exactly this box
    box = pya.DBox(args.x, args.y, args.x + args.size, args.y + args.size).to_itype(layout.dbu)
    existing = pya.Region()
    existing.insert(pya.RecursiveShapeIterator(layout, cell, index))
    if not existing.interacting(pya.Region(box)).is_empty():
        raise CheckError(f"layer {args.layer} touches {box.to_dtype(layout.dbu)} in {args.cell}, choose a free spot")
    cell.shapes(index).insert(box)

    options = pya.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    check.say(f"wrote {args.out} with one {args.size:g} um box on {args.layer} in {args.cell} "
              f"at ({args.x:g}, {args.y:g}) um")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    compare = commands.add_parser("check", help="compare the partitions in both revisions' GDS")
    compare.add_argument("--base", required=True, help="base revision's merged GDS")
    compare.add_argument("--reduced", required=True, help="reduced revision's merged GDS")
    compare.add_argument("--top", required=True, help="top cell of the merged GDS")
    compare.add_argument("--partition", action="append", required=True, help="CELL*COPIES=GDS")
    compare.add_argument("--threads", type=int, default=1, help="threads of the hierarchical XOR")

    add_box = commands.add_parser("add-box", help="write a copy of a GDS with one box added to a cell")
    add_box.add_argument("--gds", required=True)
    add_box.add_argument("--cell", required=True)
    add_box.add_argument("--layer", required=True, help="LAYER/DATATYPE")
    add_box.add_argument("--x", type=float, required=True, help="lower left corner in um")
    add_box.add_argument("--y", type=float, required=True, help="lower left corner in um")
    add_box.add_argument("--size", type=float, default=0.1, help="edge length in um")
    add_box.add_argument("--out", required=True)

    args = parser.parse_args()
    if args.command == "check":
        main_guard("identity", lambda check: run_check(check, args))
    else:
        main_guard("identity", lambda check: run_add_box(check, args))


if __name__ == "__main__":
    main()
