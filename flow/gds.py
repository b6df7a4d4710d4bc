#!/usr/bin/env python3
"""Merge the routed DEF with the cell layouts into one GDS, with cells kept as instances."""
import argparse
import glob
import os
import re
import sys

import klayout.db as db


def read_setting(path, name):
    with open(path) as handle:
        for line in handle:
            match = re.fullmatch(r"set\s+(\w+)\s+(\{[^}]*\}|\S+)", line.strip())
            if match and match.group(1) == name:
                return match.group(2).strip("{}").split()
    sys.exit(f"gds: {path} does not set {name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--settings", required=True, help="the flow's settings, for vt_flavours and macro_masters")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    platform = options.platform
    flavours = read_setting(options.settings, "vt_flavours")
    macros = read_setting(options.settings, "macro_masters")

    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    layout_options = technology.load_layout_options
    config = layout_options.lefdef_config

    # The technology file names its LEF relative to the folder of the DEF, and
    # a DEF read from elsewhere then loses its vias with only a warning, so
    # every LEF is given by its full path.
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in flavours]
    lefs += [os.path.join(platform, "lef", f"{macro}.lef") for macro in macros]
    missing = [path for path in lefs if not os.path.exists(path)]
    if missing:
        sys.exit(f"gds: missing LEF {' '.join(missing)}")
    config.lef_files = lefs
    config.read_lef_with_def = False

    cell_layouts = []
    cell_names = set()
    for flavour in flavours:
        paths = glob.glob(os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_*.gds"))
        if len(paths) != 1:
            sys.exit(f"gds: expected one cell layout for {flavour}VT, found {len(paths)}")
        library = db.Layout()
        library.read(paths[0])
        cell_layouts.append(library)
        cell_names.update(cell.name for cell in library.each_cell())
    config.macro_layouts = cell_layouts

    layout = db.Layout()
    layout.read(options.def_file, layout_options)
    top = layout.cell(options.top)
    if top is None:
        sys.exit(f"gds: the DEF has no design {options.top}")

    # every placed cell must come from a cell layout, except the macros
    placed = {layout.cell(instance.cell_index).name for instance in top.each_inst()}
    masters = {name for name in placed if not name.startswith(("VIA", "via")) and "_VIA" not in name.upper()}
    blank = sorted(name for name in masters if name not in cell_names and name not in macros)
    if blank:
        sys.exit(f"gds: no layout for {len(blank)} masters: {' '.join(blank[:10])}")
    for macro in macros:
        if macro not in placed:
            print(f"gds: note: no instance of {macro}")

    layout.write(options.out)
    kept = sum(1 for _ in top.each_inst())
    print(f"gds: {options.out}: top {options.top}, {kept} instances, {len(masters)} masters, "
          f"macros {' '.join(sorted(set(macros) & placed))} as their LEF")


if __name__ == "__main__":
    main()
