#!/usr/bin/env python3
import argparse
import re
import sys


class Unreadable(Exception):
    pass


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and name is None and not line[0].isspace():
                    name = words[1]
                    masters.setdefault(name, {"class": None, "size": None})
                elif name and words[0] == "CLASS" and masters[name]["class"] is None:
                    masters[name]["class"] = " ".join(words[1:])
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and words[1:] == [name]:
                    name = None
    return masters


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    if not units:
        raise Unreadable(f"{path} has no UNITS")
    scale = float(units.group(1))

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, across, up, step_x, step_y = match.groups()
        rows.append((site, int(x) / scale, int(y) / scale, int(across), int(step_x) / scale))
    if len(rows) != len(re.findall(r"^ROW\s", text, re.M)) or not rows:
        raise Unreadable(f"{path}: the rows could not be read")

    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise Unreadable(f"{path} has no COMPONENTS section")
    components = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Unreadable(f"unparsed component: {' '.join(words)[:80]}")
        placed = any(word in ("PLACED", "FIXED", "COVER") for word in words)
        components.append((words[1], words[2], placed))
    if len(components) != int(section.group(1)):
        raise Unreadable(f"COMPONENTS declares {section.group(1)} and holds {len(components)}")
    return rows, components


def settings_value(path, key):
    with open(path) as handle:
        for line in handle:
            match = re.fullmatch(rf"\s*set\s+{key}\s+(\S+)\s*", line)
            if match:
                return float(match.group(1))
    raise Unreadable(f"{path} does not set {key}")


def main():
    parser = argparse.ArgumentParser(description="Utilization of a DEF: cells, taps and macros over the core.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True, help="layout settings that hold placed_utilization_max")
    args = parser.parse_args()

    ceiling = 100.0 * settings_value(args.settings, "placed_utilization_max")
    masters = read_lef(args.lef)
    rows, components = read_def(args.def_file)

    # the core is the box of the rows, as the placer and sign-off take it
    sites = {site for site, *_ in rows}
    site_height = {master["size"][1] for name, master in masters.items() if name in sites}
    if len(site_height) != 1:
        raise Unreadable(f"no single site height for the rows ({', '.join(sorted(sites))}) in the LEF files")
    height = site_height.pop()
    x0 = min(x for _, x, _, _, _ in rows)
    y0 = min(y for _, _, y, _, _ in rows)
    x1 = max(x + count * step for _, x, _, count, step in rows)
    y1 = max(y for _, _, y, _, _ in rows) + height
    core = (x1 - x0) * (y1 - y0)

    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    left_out = 0
    unplaced = []
    for name, master, placed in components:
        if master not in masters or masters[master]["size"] is None:
            raise Unreadable(f"{master} of {name} is in no LEF file")
        kind = masters[master]["class"] or ""
        width, tall = masters[master]["size"]
        if kind.startswith("CORE SPACER"):
            left_out += 1
            continue
        if not placed:
            unplaced.append(name)
        group = "macros" if kind.startswith("BLOCK") else "taps" if kind.startswith("CORE WELLTAP") else "cells"
        areas[group] += width * tall
    used = sum(areas.values())
    share = 100.0 * used / core

    print(f"utilization of {args.def_file}: core {x1 - x0:.3f} x {y1 - y0:.3f} um = {core:.1f} um2")
    for group, area in areas.items():
        print(f"  {group:<7} {area:10.1f} um2  {100.0 * area / core:5.1f}%")
    print(f"  {left_out} fill and decap cells left out")
    failed = False
    if unplaced:
        print(f"FAIL utilization: {len(unplaced)} instances are not placed, such as {unplaced[0]}")
        failed = True
    if share > ceiling:
        print(f"FAIL utilization: {share:.1f}% of the core is used, above {ceiling:g}%")
        failed = True
    if failed:
        return 1
    print(f"PASS utilization: {share:.1f}% of the core is used, at most {ceiling:g}%")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Unreadable, OSError) as error:
        print(f"FAIL utilization: cannot run: {error}")
        sys.exit(2)
