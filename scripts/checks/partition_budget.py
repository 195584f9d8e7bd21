#!/usr/bin/env python3
"""Top's part of the paths at a partition's pins against the partition's shares."""

import argparse
import fnmatch
import sys
import tomllib


def read_slacks(path):
    slacks = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"budget: FAIL {path} line {number} is not 'pin slack start end': {line.strip()}")
            try:
                slacks[fields[0]] = (float(fields[1]), fields[2], fields[3])
            except ValueError:
                sys.exit(f"budget: FAIL {path} line {number} has no slack: {line.strip()}")
    if not slacks:
        sys.exit(f"budget: FAIL {path} holds no pin")
    return slacks


def read_shares(path, groups):
    with open(path, "rb") as config:
        entries = tomllib.load(config).get("timing", {}).get("port", [])
    shares = []
    for entry in entries:
        if "func" not in entry.get("modes", ["func"]):
            continue
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        if not any(name in groups for name in names):
            continue
        if "input_pct" in entry:
            shares.append((names, "input", entry["input_pct"][1]))
        if "output_pct" in entry:
            shares.append((names, "output", entry["output_pct"][1]))
    return shares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--own", required=True, help="the partition's slacks at its own constraints")
    parser.add_argument("--top", required=True, help="the same pins' slacks in the top")
    parser.add_argument("--shares", required=True, help="sign-off configuration with the partition's port budgets")
    parser.add_argument("--groups", required=True, nargs="+", help="port patterns of the budgets to judge")
    parser.add_argument("--period", required=True, type=float, help="core period in ps")
    args = parser.parse_args()

    own = read_slacks(args.own)
    top = read_slacks(args.top)
    shares = read_shares(args.shares, args.groups)
    if len(shares) == 0:
        sys.exit(f"budget: FAIL {args.shares} gives no share for {' '.join(args.groups)}")

    # Each pin's top part: what its share leaves, plus what the partition leaves unused, less what the top leaves
    failures = 0
    judged = 0
    print(f"budget: top's part at {args.period:.0f} ps, worst pin of each budget")
    for names, direction, share in shares:
        pins = sorted(pin for pin in own if any(fnmatch.fnmatchcase(pin, name) for name in names))
        if not pins:
            print(f"budget: FAIL no pin of {' '.join(names)} in {args.own}")
            failures += 1
            continue
        worst = None
        for pin in pins:
            if pin not in top:
                print(f"budget: FAIL pin {pin} is not timed in {args.top}")
                failures += 1
                continue
            part = share * args.period / 100.0 + own[pin][0] - top[pin][0]
            judged += 1
            if worst is None or part > worst[0]:
                worst = (part, pin)
        if worst is None:
            continue
        part, pin = worst
        percent = 100.0 * part / args.period
        verdict = "within" if percent <= share else "OVER"
        print(f"budget: {direction} {' '.join(names)}: share {share:.1f}%, top's part {percent:.1f}% "
              f"({part:.1f} ps) at {pin}, {verdict}; own slack {own[pin][0]:.1f} ps, in the top {top[pin][0]:.1f} ps "
              f"({top[pin][1]} -> {top[pin][2]})")
        if percent > share:
            failures += 1
    if failures:
        print(f"budget: FAIL {failures} budgets over or not judged")
        return 1
    print(f"budget: PASS {judged} pins within their shares")
    return 0


if __name__ == "__main__":
    sys.exit(main())
