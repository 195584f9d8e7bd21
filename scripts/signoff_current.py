#!/usr/bin/env python3
"""Tell whether a sign-off run was made of the files as they are now."""

import hashlib
import json
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    report_path = sys.argv[1]
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"signoff: no readable run in {report_path} ({error})")
        return 1

    # Compare every input that the run recorded with the file now
    inputs = report.get("inputs") or {}
    if not inputs:
        print(f"signoff: {report_path} records no inputs")
        return 1
    # The runs write the record themselves with --record, so it is no input of the verdict on the layout
    changed = []
    for path, recorded in sorted(inputs.items()):
        if path == "runs/signoff.csv":
            continue
        try:
            if digest(path) != recorded:
                changed.append(path)
        except OSError:
            changed.append(path)
    if changed:
        print(f"signoff: {len(changed)} of {len(inputs)} inputs changed since {report_path}, "
              f"first {changed[0]}")
        return 1
    print(f"signoff: {report_path} ({report.get('verdict')}) is of the current {len(inputs)} inputs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
