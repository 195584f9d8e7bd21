#!/usr/bin/env python3
# Design descriptions of the faster grade

import argparse
import copy
import json
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from common import CheckError, main_guard, need_file  # noqa: E402


def read_design(path):
    try:
        with open(need_file(path, "design description")) as handle:
            return json.load(handle)
    except json.JSONDecodeError as error:
        raise CheckError(f"{path} is not JSON: {error}")


def differences(expected, found, where=""):
    """Paths at which two JSON values differ, in order."""
    if isinstance(expected, dict) and isinstance(found, dict):
        result = []
        for key in sorted(set(expected) | set(found)):
            if key not in found:
                result.append(f"{where}/{key} is missing")
            elif key not in expected:
                result.append(f"{where}/{key} is extra")
            else:
                result += differences(expected[key], found[key], f"{where}/{key}")
        return result
    if isinstance(expected, list) and isinstance(found, list):
        if len(expected) != len(found):
            return [f"{where} has {len(found)} entries, expected {len(expected)}"]
        result = []
        for index, (left, right) in enumerate(zip(expected, found)):
            result += differences(left, right, f"{where}[{index}]")
        return result
    if expected != found:
        return [f"{where} is {json.dumps(found)}, expected {json.dumps(expected)}"]
    return []


def run(check, args):
    for pair in args.pair:
        if "=" not in pair:
            raise CheckError(f"pair {pair} is not BASE=GRADE")
        base_path, grade_path = pair.split("=", 1)
        base = read_design(base_path)
        grade = read_design(grade_path)

        # The grade's description is the base's with the core clock's period changed
        expected = copy.deepcopy(base)
        clocks = [clock for clock in expected.get("clocks") or [] if clock.get("port") == args.clock]
        if len(clocks) != 1:
            raise CheckError(f"{base_path} has {len(clocks)} clocks on port {args.clock}, expected 1")
        clocks[0]["period_ns"] = args.period_ns
        clocks[0]["target_ns"] = args.period_ns

        found = differences(expected, grade)
        if found:
            for text in found:
                check.fail(f"{grade_path}: {text}")
        else:
            check.ok(f"{grade_path} is {base_path} with {args.clock} at {args.period_ns} ns")
    return check.finish(f"{len(args.pair)} design descriptions of the grade")


def main():
    parser = argparse.ArgumentParser(description="Compare each grade design description with its base")
    parser.add_argument("--pair", action="append", required=True, help="BASE=GRADE")
    parser.add_argument("--clock", required=True, help="port of the core clock")
    parser.add_argument("--period-ns", type=float, required=True, help="the grade's core period")
    args = parser.parse_args()
    main_guard("designs", lambda check: run(check, args))


if __name__ == "__main__":
    main()
