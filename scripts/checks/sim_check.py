#!/usr/bin/env python3
# Run a self-checking bench once for each case and judge its verdict lines

import argparse
import os
import shlex
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from common import CheckError, main_guard, need_file, run_logged  # noqa: E402


def run(check, args):
    for path in args.file:
        need_file(path, "source")
    os.makedirs(args.work, exist_ok=True)
    files = " ".join(shlex.quote(path) for path in args.file)
    for case in args.case:
        label, _, plusargs = case.partition("=")
        check.say(f"case {label}: {plusargs or 'no plusargs'}")
        log = os.path.join(args.work, f"{label}.log")
        code, lines = run_logged(check, f"{args.sim} {files} {plusargs}", log, args.timeout)
        prefix = f"{args.name}: "
        verdicts = []
        for line in lines:
            if line.startswith(prefix):
                print(f"  {line}", flush=True)
                words = line[len(prefix):].split()
                if words[:1] in (["PASS"], ["FAIL"]):
                    verdicts.append(words[0])
        if code != 0:
            check.fail(f"case {label}: the simulation ended with exit {code}, see {log}")
        elif not verdicts:
            check.fail(f"case {label}: the bench gave no verdict, see {log}")
        elif "FAIL" in verdicts or verdicts[-1] != "PASS":
            check.fail(f"case {label}: the bench reported faults, see {log}")
        else:
            check.ok(f"case {label}")
    return check.finish(f"{len(args.case)} cases of {args.name}")


def main():
    parser = argparse.ArgumentParser(description="Run a self-checking bench for each case")
    parser.add_argument("--name", required=True, help="prefix of the bench's report lines")
    parser.add_argument("--sim", required=True, help="simulator command, to which files and plusargs are added")
    parser.add_argument("--file", action="append", required=True)
    parser.add_argument("--case", action="append", required=True, help="LABEL=PLUSARGS")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    main_guard(args.name, lambda check: run(check, args))


if __name__ == "__main__":
    main()
