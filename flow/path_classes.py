#!/usr/bin/env python3
import argparse
import csv
import re
import sys

# first match wins; each rule is (class, startpoint pattern, endpoint pattern)
PORT_CLASSES = [
    ("port: CFR samples in", r"^cfr_", None),
    ("port: feedback in", r"^fb_", None),
    ("port: pass-through in", r"^thru_in", None),
    ("port: AXI in", r"^s_axi_", None),
    ("port: rst_n", r"^rst_n$", None),
    ("port: axi_rst_n", r"^axi_rst_n$", None),
    ("port: scan in", r"^scan_(in|en)", None),
    ("port: pass-through out", None, r"^thru_out"),
    ("port: DAC samples out", None, r"^dac_"),
    ("port: rail command out", None, r"^rail_cmd"),
    ("port: AXI out", None, r"^s_axi_"),
    ("port: scan out", None, r"^scan_out"),
]

TAP = r"u_predistorter\.g_tap\[\d\]\.u_tap\."

# inner classes by endpoint, with the startpoint where it defines the class
INNER_CLASSES = [
    ("scan hops", None, r"/SI$"),
    ("hysteresis loop", None, r"^u_lookahead\.(rail|dwell)[\[$]"),
    ("tap clock-gate enables", None, TAP + r"u_ram_\w+\.u_clock_gate"),
    ("rail select into the operand registers", None, TAP + r"gain"),
    ("tap sample operands", None, TAP + r"sample"),
    ("complex multiply", None, TAP + r"product_(sum|carry)"),
    ("tap combine", None, TAP + r"(sum|carry)_[iq]"),
    ("tap product add", None, TAP + r"product_[iq]"),
    ("tap sum", None, r"^u_predistorter\.(sum|carry)_[iq]|^u_predistorter\.ps_"),
    ("look-ahead ring read", None, r"^u_lookahead\.sample_[iq]"),
    ("transient multiply-add", None,
     r"^u_transient\.(sum_40|product_|offset_[iq]_41|total_|rounded_|dac_[iq]|out_[iq]|bypass)"),
    ("pass-through hop", None, r"^u_passthru\.thru_out"),
    ("envelope", None, r"^u_envelope\."),
    ("look-ahead, other", None, r"^u_lookahead\."),
    ("taps, other", None, TAP),
    ("predistorter, other", None, r"^u_predistorter\."),
    ("transient, other", None, r"^u_transient\."),
    ("capture", None, r"^u_capture\."),
    ("register unit", None, r"^u_regs\."),
    ("AXI unit", None, r"^u_axi\."),
]


def port_name(pin):
    return "/" not in pin


def classify(start, end):
    start_port, end_port = port_name(start), port_name(end)
    for name, start_pattern, end_pattern in PORT_CLASSES:
        if start_pattern and start_port and re.search(start_pattern, start):
            return name
        if end_pattern and end_port and re.search(end_pattern, end):
            return name
    for name, start_pattern, end_pattern in INNER_CLASSES:
        if start_pattern and not re.search(start_pattern, start):
            continue
        if end_pattern and not re.search(end_pattern, end):
            continue
        return name
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--rank", type=int, default=100)
    parser.add_argument("--extra", action="append", default=[], metavar="CLASS=FILE",
                        help="a class of its own, from a table of chosen paths")
    args = parser.parse_args()

    classes = {}
    worst = {}
    with open(args.table) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"path_classes: no endpoints in {args.table}")
    extra = []
    for item in args.extra:
        label, _, path = item.partition("=")
        with open(path) as handle:
            extra_rows = list(csv.DictReader(handle, delimiter="\t"))
        if not extra_rows:
            sys.exit(f"path_classes: no paths in {path}")
        extra += [(label, row) for row in extra_rows]
    for row in rows:
        name = classify(row["startpoint"], row["endpoint"])
        slack = float(row["slack_ps"])
        classes.setdefault(name, []).append(slack)
        if name not in worst or slack < worst[name][0]:
            worst[name] = (slack, row["startpoint"], row["endpoint"])
    for name, row in extra:
        slack = float(row["slack_ps"])
        classes.setdefault(name, []).append(slack)
        if name not in worst or slack < worst[name][0]:
            worst[name] = (slack, row["startpoint"], row["endpoint"])

    order = [name for name, *_ in PORT_CLASSES + INNER_CLASSES] + ["other"]
    print(f"{'class':44s} {'endpoints':>9s} {'worst':>8s} {'rank ' + str(args.rank):>8s}  worst path")
    for name in sorted(classes, key=lambda item: min(classes[item])):
        slacks = sorted(classes[name])
        ranked = f"{slacks[args.rank - 1]:8.1f}" if len(slacks) >= args.rank else f"{'-':>8s}"
        slack, start, end = worst[name]
        print(f"{name:44s} {len(slacks):9d} {slack:8.1f} {ranked}  {start} -> {end}")
    missing = [name for name in order if name not in classes and not name.startswith("port: scan")]
    for name in missing:
        print(f"{name:44s} {0:9d} {'-':>8s} {'-':>8s}")


if __name__ == "__main__":
    main()
