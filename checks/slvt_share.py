#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, Unreadable  # noqa: E402

FLAVOURS = {"L": "lvt", "R": "rvt", "SL": "slvt", "SRAM": "sram"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells in a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--max-pct", type=float, required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    counts = dict.fromkeys(FLAVOURS.values(), 0)
    macros = 0
    physical = 0
    for master, _ in netlist.instances.values():
        match = re.fullmatch(r"\w+_ASAP7_75t_(L|R|SL|SRAM)", master)
        if not match:
            macros += 1
        elif PHYSICAL.match(master):
            physical += 1
        else:
            counts[FLAVOURS[match.group(1)]] += 1
    cells = sum(counts.values())
    if cells == 0:
        raise Unreadable(f"{args.netlist} holds no standard cells")

    print(f"cells of {args.netlist}: {cells} standard cells, {macros} macros, {physical} tap and fill cells left out")
    for label, count in counts.items():
        print(f"  {label:<5} {count:>7}  {100.0 * count / cells:5.1f}%")
    share = 100.0 * counts["slvt"] / cells
    if share > args.max_pct:
        print(f"FAIL slvt_share: SLVT is {share:.1f}% of the cells, above {args.max_pct:g}%")
        return 1
    print(f"PASS slvt_share: SLVT is {share:.1f}% of the cells, at most {args.max_pct:g}%")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Unreadable, OSError) as error:
        print(f"FAIL slvt_share: cannot run: {error}")
        sys.exit(2)
