#!/usr/bin/env python3
"""Compare the reduced revision's layout with the base revision's."""

import argparse
import re
import sys

# DEF orientations as maps of a point relative to the placement point
ORIENT = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (-y, -x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
}


class Failure(Exception):
    pass


def section(text, name):
    """Body of one DEF section, or a failure where it is missing."""
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise Failure(f"no {name} section")
    return match.group(1)


def read_def(path):
    """Die, rows, tracks, pins and block instances of a DEF."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f"can't read {path}: {error}")
    design = {}
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        raise Failure(f"{path}: no UNITS line")
    design["units"] = int(match.group(1))
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not match:
        raise Failure(f"{path}: no DIEAREA line")
    design["die"] = tuple(int(value) for value in match.groups())

    design["rows"] = set()
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].add((site, int(x), int(y), orient, int(count_x), int(count_y), int(step_x), int(step_y)))
    if not design["rows"]:
        raise Failure(f"{path}: no ROW lines")

    design["tracks"] = {}
    for match in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text, re.M):
        axis, start, count, step, layer = match.groups()
        positions = {int(start) + index * int(step) for index in range(int(count))}
        design["tracks"].setdefault((layer, axis), set()).update(positions)
    if not design["tracks"]:
        raise Failure(f"{path}: no TRACKS lines")

    design["pins"] = {}
    for entry in section(text, "PINS").split(";"):
        entry = entry.strip()
        if not entry:
            continue
        name = re.match(r"- (\S+)", entry)
        if not name:
            raise Failure(f"{path}: can't parse the pin entry '{entry[:60]}'")
        name = name.group(1)
        if "USE POWER" in entry or "USE GROUND" in entry:
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not layer or not place or place.group(3) not in ORIENT:
            raise Failure(f"{path}: pin {name} has no layer box or placement")
        px, py = int(place.group(1)), int(place.group(2))
        transform = ORIENT[place.group(3)]
        corners = [transform(int(layer.group(2)), int(layer.group(3))), transform(int(layer.group(4)), int(layer.group(5)))]
        box = (px + min(c[0] for c in corners), py + min(c[1] for c in corners),
               px + max(c[0] for c in corners), py + max(c[1] for c in corners))
        design["pins"][name] = (layer.group(1), box)
    if not design["pins"]:
        raise Failure(f"{path}: no signal pins")

    design["blocks"] = {}
    for match in re.finditer(r"^\s*- (\S+) (dmp_\w+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", section(text, "COMPONENTS"), re.M):
        name, master, x, y, orient = match.groups()
        design["blocks"][name] = (master, int(x), int(y), orient)
    return design


def step_of(positions):
    """Largest gap between neighbouring tracks of one layer axis."""
    ordered = sorted(positions)
    steps = [high - low for low, high in zip(ordered, ordered[1:])]
    if not steps:
        raise Failure("a layer axis has fewer than two tracks")
    return max(steps)


def compare(base, reduced, shift, margin, report):
    """Every rule of the reduced revision against the base, as report lines."""
    faults = 0

    def fail(text):
        nonlocal faults
        faults += 1
        report(f"pins: FAIL {text}")

    if base["units"] != reduced["units"]:
        fail(f"units differ: {base['units']} and {reduced['units']}")
        return faults
    units = base["units"]
    offset = round(shift * units)
    bx0, by0, bx1, by1 = base["die"]
    rx0, ry0, rx1, ry1 = reduced["die"]
    if (rx0, rx1, ry1) != (bx0, bx1, by1) or ry0 != by0 + offset:
        fail(f"die {reduced['die']} is not the base die {base['die']} with its south edge {shift} um up")
    else:
        report(f"pins: ok   die keeps the base's west, north and east edges, south edge {shift} um up")

    # Rows: every reduced row is a base row, and every base row of the reduced core remains
    core_bottom = ry0 + round(margin * units)
    kept_rows = {row for row in base["rows"] if row[2] >= core_bottom}
    if reduced["rows"] != kept_rows:
        fail(f"{len(reduced['rows'] - kept_rows)} rows not in the base, {len(kept_rows - reduced['rows'])} base rows missing")
    else:
        report(f"pins: ok   {len(reduced['rows'])} rows at their base positions")

    # Tracks: the same positions inside the reduced die, on every layer and
    # axis. The tool lays no track whose wire would cross the die's edge, so
    # the first pitch above the new south edge is left out of the comparison.
    for key in sorted(set(base["tracks"]) | set(reduced["tracks"])):
        layer, axis = key
        pitch = step_of(base["tracks"].get(key, set()))
        low, high = (ry0 + pitch, ry1) if axis == "Y" else (rx0, rx1)
        base_tracks = {value for value in base["tracks"].get(key, set()) if low <= value <= high}
        reduced_tracks = {value for value in reduced["tracks"].get(key, set()) if low <= value <= high}
        if base_tracks != reduced_tracks:
            fail(f"{layer} {axis} tracks: {len(reduced_tracks - base_tracks)} not in the base, "
                 f"{len(base_tracks - reduced_tracks)} base tracks missing")
    report(f"pins: ok   tracks compared on {len(set(base['tracks']) | set(reduced['tracks']))} layer axes")

    # Pins: west, north and east pins in place, south pins up by the shift at the same x
    if set(base["pins"]) != set(reduced["pins"]):
        fail(f"pin sets differ: {sorted(set(base['pins']) ^ set(reduced['pins']))[:5]}")
    kept = moved = 0
    for name in sorted(set(base["pins"]) & set(reduced["pins"])):
        layer, box = base["pins"][name]
        south = box[1] <= by0
        expected = (layer, (box[0], box[1] + offset, box[2], box[3] + offset)) if south else (layer, box)
        if reduced["pins"][name] != expected:
            fail(f"pin {name} at {reduced['pins'][name]}, expected {expected}")
        elif south:
            moved += 1
        else:
            kept += 1
    report(f"pins: ok   {kept} west, north and east pins in place, {moved} south pins moved up at the same x")

    # Partitions at the same place
    if base["blocks"] != reduced["blocks"] or not base["blocks"]:
        fail(f"partitions differ: base {base['blocks']}, reduced {reduced['blocks']}")
    else:
        report(f"pins: ok   {len(base['blocks'])} partitions at their base positions")
    return faults


def move_pin(path, name, dx_um, out):
    """Write a copy of a DEF with one pin moved along x, as a bad input."""
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    pattern = re.compile(rf"(- {re.escape(name)} \+ NET .*?\+ (?:PLACED|FIXED) \( )(-?\d+)", re.S)
    match = pattern.search(text)
    if not match:
        raise Failure(f"pin {name} not found in {path}")
    moved = int(match.group(2)) + round(dx_um * units)
    text = text[:match.start(2)] + str(moved) + text[match.end(2):]
    with open(out, "w") as handle:
        handle.write(text)
    print(f"pins: wrote {out} with {name} moved by {dx_um} um")


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "move":
        parser = argparse.ArgumentParser(description="Move one pin of a DEF along x")
        parser.add_argument("command")
        parser.add_argument("--def", dest="def_file", required=True)
        parser.add_argument("--pin", required=True)
        parser.add_argument("--dx", type=float, required=True)
        parser.add_argument("--out", required=True)
        args = parser.parse_args()
        try:
            move_pin(args.def_file, args.pin, args.dx, args.out)
        except Failure as error:
            print(f"pins: FAIL {error}")
            sys.exit(1)
        return

    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="base revision's DEF")
    parser.add_argument("--reduced", required=True, help="reduced revision's DEF")
    parser.add_argument("--shift", type=float, required=True, help="rise of the south edge in um")
    parser.add_argument("--margin", type=float, required=True, help="core margin inside the die in um")
    args = parser.parse_args()

    print(f"pins: base {args.base}, reduced {args.reduced}, south edge up by {args.shift} um", flush=True)
    try:
        base = read_def(args.base)
        reduced = read_def(args.reduced)
        faults = compare(base, reduced, args.shift, args.margin, lambda line: print(line, flush=True))
    except Failure as error:
        print(f"pins: FAIL {error}")
        sys.exit(1)
    if faults:
        print(f"pins: FAIL {faults} differences from the base revision")
        sys.exit(1)
    print("pins: PASS the reduced revision keeps the base revision's pins, tracks, rows and partitions")


if __name__ == "__main__":
    main()
