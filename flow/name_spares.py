#!/usr/bin/env python3
"""Give each spare flop that a metal change put to use the name of the register
it holds, in a copy of the routed netlist, so that an equivalence run can pair
it with the register of the RTL."""
import argparse
import re
import sys


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else "\\" + name + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--map", required=True, help="lines of spare name and register name")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    with open(args.map) as handle:
        pairs = [line.split() for line in handle if line.strip()]
    for pair in pairs:
        if len(pair) != 2:
            sys.exit(f"name_spares: line of {args.map} not read: {' '.join(pair)}")
        spare, register = pair
        pattern = re.compile(r"^(\s*\S+\s+)" + re.escape(spare) + r"(\s*\()", re.M)
        text, count = pattern.subn(lambda match: match.group(1) + escaped(register) + match.group(2), text)
        if count != 1:
            sys.exit(f"name_spares: {spare} is declared {count} times in {args.netlist}, not once")
        print(f"name_spares: {spare} named {register}")
    with open(args.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
