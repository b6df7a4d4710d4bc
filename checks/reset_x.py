#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys

BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "reset_x_tb.sv")


def main():
    parser = argparse.ArgumentParser(description="Four-state run of the RTL: no control output is X after reset.")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--root", default=".", help="folder that the RTL paths of the design count from")
    parser.add_argument("--models", nargs="*", default=[], help="models of cells and macros")
    parser.add_argument("--simulate", required=True, help="command that runs a bench: TOP FILE_LIST")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    with open(args.design) as handle:
        design = json.load(handle)
    sources = [os.path.join(args.root, path) for path in design["files"]]
    missing = [path for path in [*sources, *args.models] if not os.path.isfile(path)]
    if missing:
        print(f"FAIL reset_x: cannot run: {missing[0]} is missing")
        return 2
    files = os.path.join(args.out, "files.f")
    with open(files, "w") as handle:
        for path in [*args.models, *sources, BENCH]:
            handle.write(os.path.abspath(path) + "\n")

    log = os.path.join(args.out, "simulation.log")
    try:
        with open(log, "w") as handle:
            result = subprocess.run([*shlex.split(args.simulate), "reset_x_tb", files], stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        print(f"FAIL reset_x: cannot run: the simulation ran past {args.timeout} s, see {log}")
        return 2
    with open(log) as handle:
        lines = handle.read().splitlines()

    unknown = [line.split("FAIL ", 1)[1] for line in lines if line.startswith("reset_x: FAIL ")]
    summary = next((line for line in lines if re.match(r"reset_x: \d+ outputs checked", line)), None)
    for line in unknown:
        print(f"FAIL reset_x: {line}")
    if result.returncode != 0 or summary is None:
        errors = [line.strip() for line in lines if "ERROR" in line or "error" in line.lower()]
        print(f"FAIL reset_x: the run did not finish cleanly (exit {result.returncode})"
              + (f": {errors[0]}" if errors else f", see {log}"))
        return 1
    if unknown:
        return 1
    print(f"PASS reset_x: {summary.split(': ', 1)[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
