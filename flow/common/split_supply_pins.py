#!/usr/bin/env python3
"""Add short rectangles along a partition abstract's supply pin bars."""

import argparse
import re
import sys


def split_rect(x0, y0, x1, y1, length, grid):
    """Cut a bar along its long side into pieces no longer than length."""
    horizontal = (x1 - x0) >= (y1 - y0)
    start, end = (x0, x1) if horizontal else (y0, y1)
    count = max(1, round((end - start) / length + 0.4999))
    pieces = []
    for index in range(count):
        low = start + (end - start) * index / count
        high = start + (end - start) * (index + 1) / count
        low = round(round(low / grid) * grid, 4)
        high = round(round(high / grid) * grid, 4)
        if index == 0:
            low = start
        if index == count - 1:
            high = end
        pieces.append((low, y0, high, y1) if horizontal else (x0, low, x1, high))
    return pieces


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--out", required=True)
    parser.add_argument("--layer", required=True, help="supply pin layer")
    parser.add_argument("--length", type=float, required=True, help="longest piece in um")
    parser.add_argument("--grid", type=float, default=0.001, help="manufacturing grid in um")
    args = parser.parse_args()

    lines = open(args.lef).read().splitlines()
    output = []
    pin = None
    supply = False
    layer = None
    bars = 0
    pieces = 0
    for line in lines:
        stripped = line.strip()
        match = re.match(r"PIN (\S+)", stripped)
        if match:
            pin, supply, layer = match.group(1), False, None
        elif pin and re.match(r"USE (POWER|GROUND)\s*;", stripped):
            supply = True
        elif pin and stripped == f"END {pin}":
            pin, supply = None, False
        elif pin and supply:
            match = re.match(r"LAYER (\S+)\s*;", stripped)
            if match:
                layer = match.group(1)
            match = re.match(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", stripped)
            if match and layer == args.layer:
                indent = line[: len(line) - len(line.lstrip())]
                box = [float(value) for value in match.groups()]
                parts = split_rect(*box, args.length, args.grid)
                bars += 1
                pieces += len(parts)
                output.append(line)
                for part in parts:
                    output.append(indent + "RECT " + " ".join(f"{value:g}" for value in part) + " ;")
                continue
        output.append(line)

    if bars == 0:
        sys.exit(f"split: FAIL no supply bar on {args.layer} in {args.lef}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(output) + "\n")
    print(f"split: {bars} supply bars on {args.layer} written whole and as {pieces} pieces to {args.out}")


if __name__ == "__main__":
    main()
