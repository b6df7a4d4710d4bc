#!/usr/bin/env python3
"""Spare groups by distance from two register groups, the cells of a cone by
kind, and the spares that a metal change used, by group and kind."""
import argparse
import collections
import fnmatch
import re
import sys


def kind(master):
    return re.sub(r"x\d+(p\d+)?_ASAP7_75t_[LRS]L?$", "", master)


def components(path):
    places = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    places[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)), int(match.group(4)))
    if not places:
        sys.exit(f"spare_budget: no component read in {path}")
    return places


def centre(places, pattern, units):
    points = [(x, y) for name, (_, x, y) in places.items() if fnmatch.fnmatchcase(name, pattern)]
    if not points:
        sys.exit(f"spare_budget: {pattern} matches no component")
    return (sum(p[0] for p in points) / len(points) / units, sum(p[1] for p in points) / len(points) / units)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spares", required=True, help="name, master and group of each spare")
    parser.add_argument("--near", action="append", required=True, metavar="LABEL=PATTERN")
    parser.add_argument("--reach", type=float, default=120.0, help="um from the nearer group of registers")
    parser.add_argument("--cone", help="netlist of the cone on the spare functions")
    parser.add_argument("--used", help="the metal stage's list of spares used")
    args = parser.parse_args()

    with open(args.def_file) as handle:
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", handle.read()).group(1))
    places = components(args.def_file)
    targets = []
    for entry in args.near:
        label, _, pattern = entry.partition("=")
        targets.append((label, centre(places, pattern, units)))
        print(f"{label}: {pattern}, centre at ({targets[-1][1][0]:.1f}, {targets[-1][1][1]:.1f}) um")

    groups = collections.defaultdict(collections.Counter)
    group_place = {}
    with open(args.spares) as handle:
        for line in handle:
            name, master, group = line.split()
            if kind(master) == "TIELO":
                continue
            groups[group][kind(master)] += 1
            _, x, y = places[name]
            group_place.setdefault(group, []).append((x / units, y / units))
    kinds = sorted({k for counter in groups.values() for k in counter})

    def distances(group):
        xs, ys = zip(*group_place[group])
        x, y = sum(xs) / len(xs), sum(ys) / len(ys)
        return [abs(x - tx) + abs(y - ty) for _, (tx, ty) in targets]

    print(f"\ngroups within {args.reach:.0f} um of the nearer centre (Manhattan, um), cells by kind")
    print(f"{'group':16s} " + " ".join(f"{label:>8s}" for label, _ in targets) + " " + " ".join(f"{k:>6s}" for k in kinds))
    reach = [g for g in groups if min(distances(g)) <= args.reach]
    for group in sorted(reach, key=lambda g: min(distances(g))):
        print(f"{group:16s} " + " ".join(f"{d:8.1f}" for d in distances(group)) + " "
              + " ".join(f"{groups[group][k]:6d}" for k in kinds))
    print(f"{len(reach)} groups in reach, {len(groups)} in all")

    if args.cone:
        demand = collections.Counter()
        with open(args.cone) as handle:
            for line in handle:
                match = re.match(r"\s*([A-Z][A-Za-z0-9]*_ASAP7_75t_[LRS]L?)\s+\S+\s*\(", line)
                if match:
                    demand[kind(match.group(1))] += 1
        print(f"\ncone on the spare functions: {sum(demand.values())} cells")
        for k, count in sorted(demand.items()):
            print(f"  {k:8s} {count:4d}")

    if args.used:
        used = collections.defaultdict(collections.Counter)
        with open(args.used) as handle:
            next(handle)
            for line in handle:
                fields = line.split()
                group = re.sub(r"^spare_|_[a-z0-9]+_\d+$", "", fields[0])
                used[group][kind(fields[1])] += 1
        print(f"\nspares used by group and kind: {sum(sum(c.values()) for c in used.values())} in {len(used)} groups")
        for group in sorted(used, key=lambda g: min(distances(g))):
            print(f"  {group:16s} " + " ".join(f"{distance:6.1f}" for distance in distances(group)) + "  "
                  + ", ".join(f"{count} {k}" for k, count in sorted(used[group].items())))


if __name__ == "__main__":
    main()
