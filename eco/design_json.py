#!/usr/bin/env python3
import argparse
import json
import os
import sys


def moved(path, prefix):
    return os.path.join(prefix, path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--in", dest="source", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--period", action="append", default=[], metavar="PORT=NS")
    parser.add_argument("--sdc", action="append", default=[])
    args = parser.parse_args()

    with open(args.source) as handle:
        design = json.load(handle)

    for section in (design, design["bench"]):
        for key in ("files", "inc", "data"):
            section[key] = [moved(path, args.prefix) for path in section.get(key, [])]
    design["model"] = moved(design["model"], args.prefix)

    # a speed grade gives its own periods and constraints
    for setting in args.period:
        port, _, period = setting.partition("=")
        clocks = [clock for clock in design["clocks"] if clock["port"] == port]
        if len(clocks) != 1 or not period:
            sys.exit(f"eco: no single clock for --period {setting}")
        clocks[0]["period_ns"] = clocks[0]["target_ns"] = float(period)
    if args.sdc:
        design["flow"]["sdc"] = args.sdc

    missing = [path for path in design["files"] + design["bench"]["files"] if not os.path.isfile(path)]
    if missing:
        sys.exit("eco: missing in the patched copy: " + " ".join(missing))

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
