#!/usr/bin/env python3
# Threshold flavour mix of the cells of each level

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from common import CheckError, main_guard, need_file  # noqa: E402

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")
KIT_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(L|SL|R|SRAM)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def count_cells(path, blocks):
    """Standard cells of a netlist by flavour, leaving out taps, fill and decap."""
    counts = {"L": 0, "SL": 0, "R": 0, "SRAM": 0}
    physical = 0
    others = {}
    with open(need_file(path, "netlist")) as netlist:
        for number, line in enumerate(netlist, 1):
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            master = match.group(1)
            cell = KIT_CELL.match(master)
            if cell:
                if PHYSICAL.match(cell.group(1)):
                    physical += 1
                else:
                    counts[cell.group(2)] += 1
            elif master in blocks:
                others[master] = others.get(master, 0) + 1
            else:
                raise CheckError(f"{path} line {number}: master {master} is neither a kit cell nor a known block")
    return counts, physical, others


def run(check, args):
    blocks = set(args.block or [])
    levels = []
    for entry in args.netlist:
        name, _, rest = entry.partition("=")
        copies = 1
        if "*" in name:
            name, copies_text = name.split("*")
            copies = int(copies_text)
        if not rest:
            raise CheckError(f"netlist entry {entry} is not LEVEL[*COPIES]=FILE")
        levels.append((name, copies, rest))

    total = {"L": 0, "SL": 0, "R": 0, "SRAM": 0}
    for name, copies, path in levels:
        check.say(f"{name}: reading {path}")
        counts, physical, others = count_cells(path, blocks)
        cells = sum(counts.values())
        if cells == 0:
            raise CheckError(f"{path} holds no standard cell")
        share = 100.0 * counts["SL"] / cells
        extra = ", ".join(f"{count} {master}" for master, count in sorted(others.items()))
        check.say(f"{name}: {cells} cells, {counts['L']} LVT, {counts['SL']} SLVT, {counts['R']} RVT, "
                  f"{counts['SRAM']} SRAM flavour; {physical} taps, fill and decap left out"
                  + (f"; {extra}" if extra else ""))
        if counts["R"] or counts["SRAM"]:
            check.fail(f"{name}: {counts['R'] + counts['SRAM']} cells of a flavour other than LVT and SLVT")
        if share <= args.limit:
            check.ok(f"{name}: SLVT {share:.1f}% of cells (limit {args.limit:g}%)")
        else:
            check.fail(f"{name}: SLVT {share:.1f}% of cells, over the limit of {args.limit:g}%")
        for flavour in total:
            total[flavour] += copies * counts[flavour]

    cells = sum(total.values())
    share = 100.0 * total["SL"] / cells
    copies_text = ", ".join(f"{copies} x {name}" for name, copies, _ in levels)
    if share <= args.limit:
        check.ok(f"all levels ({copies_text}): SLVT {share:.1f}% of {cells} cells (limit {args.limit:g}%)")
    else:
        check.fail(f"all levels ({copies_text}): SLVT {share:.1f}% of {cells} cells, over the limit of {args.limit:g}%")
    return check.finish(f"SLVT share of {len(levels)} netlists")


def main():
    parser = argparse.ArgumentParser(description="SLVT share of cells by level and overall")
    parser.add_argument("--netlist", action="append", required=True, help="LEVEL[*COPIES]=FILE")
    parser.add_argument("--block", action="append", help="masters that are partitions or macros")
    parser.add_argument("--limit", type=float, required=True, help="highest SLVT share in percent")
    args = parser.parse_args()
    main_guard("vt", lambda check: run(check, args))


if __name__ == "__main__":
    main()
