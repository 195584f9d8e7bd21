#!/usr/bin/env python3
"""Hold the rebuilt layouts that an ECO starts from to a release's checksums."""

import argparse
import hashlib
import sys


def read_sums(path):
    """Checksums of a SHA256SUMS file, by file name."""
    sums = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise SystemExit(f"start: FAIL can't read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 2 or len(fields[0]) != 64:
            raise SystemExit(f"start: FAIL {path}:{number}: can't parse '{line}'")
        sums[fields[1].lstrip("./")] = fields[0]
    return sums


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sums", required=True, help="the release's checksums")
    parser.add_argument("files", nargs="+", help="NAME=PATH, a name of the list and the rebuilt file")
    args = parser.parse_args()

    sums = read_sums(args.sums)
    faults = 0
    for pair in args.files:
        name, _, path = pair.partition("=")
        if name not in sums:
            print(f"start: FAIL {name} has no checksum in {args.sums}")
            faults += 1
            continue
        digest = hashlib.sha256()
        try:
            with open(path, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 20), b""):
                    digest.update(block)
        except OSError as error:
            print(f"start: FAIL can't read {path}: {error}")
            faults += 1
            continue
        if digest.hexdigest() == sums[name]:
            print(f"start: ok   {path} equals the release's {name}")
        else:
            print(f"start: FAIL {path} is {digest.hexdigest()[:16]}, the release's {name} is {sums[name][:16]}")
            faults += 1
    if faults:
        print(f"start: FAIL {faults} of {len(args.files)} files differ from the release")
        sys.exit(1)
    print(f"start: PASS {len(args.files)} rebuilt files equal the release's")


if __name__ == "__main__":
    main()
