#!/usr/bin/env python3
"""Cells by kind in two netlists and their difference, for a change's spare budget."""
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(\s*$")


def kinds(path):
    counts = collections.Counter()
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if not match or match.group(1) == "module":
                continue
            master = match.group(1)
            kind = re.sub(r"_ASAP7_75t_[LRS]L?$", "", master)
            kind = re.sub(r"x\d+(p\d+)?(_[A-Za-z0-9]+)?$", "", kind)
            counts[kind] += 1
    if not counts:
        sys.exit(f"cell_kinds: no cell read in {path}")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    args = parser.parse_args()
    base = kinds(args.base)
    changed = kinds(args.changed)
    print(f"{'kind':14s} {'base':>8s} {'changed':>8s} {'difference':>10s}")
    for kind in sorted(set(base) | set(changed)):
        difference = changed[kind] - base[kind]
        if difference:
            print(f"{kind:14s} {base[kind]:8d} {changed[kind]:8d} {difference:+10d}")
    print(f"{'all':14s} {sum(base.values()):8d} {sum(changed.values()):8d} {sum(changed.values()) - sum(base.values()):+10d}")


if __name__ == "__main__":
    main()
