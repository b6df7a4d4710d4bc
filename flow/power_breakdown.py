#!/usr/bin/env python3
"""Power of one sign-off run by unit and by kind of cell, from the per-instance power table and the routed DEF."""
import argparse
import csv
import json
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

RULE = """
Units. The 24 macros, the registers, the clock gates and every cell with a
hierarchical name (u_...) take the unit of their name. Spare cells form their
own unit. Buffers and inverters that lie on the way to a register, gate or
macro clock pin make up the clock tree, while the clock gates stay in their
units. Every other cell (generated names, hold buffers, rebuffers, port
buffers, scan enable tree) is walked forward through the nets of the DEF to
the first register, clock gate or macro pins that it reaches, and takes the
unit that most of those instances belong to. A tie goes to the unit that most
of the registers and macros driving the cell belong to, found by the same
walk backward, and a cell that reaches none forward takes the unit of its
driving cone alone. A cell that reaches none either way is left as other/top
and counts as unattributed.

Kinds. Macro internal power (clock pin and internal) and macro leakage are
rows of their own, and so is the specification's fixed figure per macro.
Both tables give internal, switching and leakage power as columns, so cell
leakage is the leakage column of the cell rows.
"""

TAPS = 5
UNITS = [f"tap {index}" for index in range(TAPS)] + [
    "predistorter sum", "envelope", "look-ahead", "transient", "capture",
    "register unit", "AXI unit", "pass-through", "clock tree", "spares",
    "fill and tap cells", "other/top"]
PREFIXES = [
    (re.compile(r"u_predistorter\.g_tap\[(\d+)\]\.u_tap\."), None),
    (re.compile(r"u_predistorter\."), "predistorter sum"),
    (re.compile(r"u_envelope\."), "envelope"),
    (re.compile(r"u_lookahead\."), "look-ahead"),
    (re.compile(r"u_transient\."), "transient"),
    (re.compile(r"u_capture\."), "capture"),
    (re.compile(r"u_regs\."), "register unit"),
    (re.compile(r"u_axi\."), "AXI unit"),
    (re.compile(r"u_passthru\."), "pass-through"),
]
KINDS = [
    "SRAM macros, clock pin and internal", "SRAM macros, leakage", "registers",
    "clock gates", "clock buffers", "hold buffers", "rebuffers", "port buffers",
    "scan enable and scan out buffers", "other logic", "fill and tap cells"]
FIXED_ROW = "macro fixed figure (specification)"
TOLERANCE_MW = 0.1
UNATTRIBUTED_PCT = 2.0
CLASSES = ["scan stitching", "macro inputs", "port paths", "others"]


class Fault(Exception):
    pass


def read_instances(path):
    if not Path(path).is_file():
        raise Fault(f"{path} does not exist")
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Fault(f"{path}: the header is not instance, cell, internal_w, switching_w, leakage_w, total_w")
        for number, row in enumerate(reader, start=2):
            if len(row) != 6:
                raise Fault(f"{path} line {number}: {len(row)} fields instead of 6")
            try:
                internal, switching, leakage, total = (float(value) for value in row[2:])
            except ValueError:
                raise Fault(f"{path} line {number}: a power figure of {row[0]} is not a number")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise Fault(f"{path} line {number}: the parts of {row[0]} do not add up to its total")
            rows.append((row[0], row[1], internal * 1e3, switching * 1e3, leakage * 1e3))
    if not rows:
        raise Fault(f"{path} holds no instance")
    return rows


def read_lefs(platform):
    """Pin directions and clock pins of every master, and the block masters."""
    files = sorted(Path(platform, "lef").glob("*.lef"))
    if not files:
        raise Fault(f"no LEF file in {platform}/lef")
    directions, clocks, blocks = {}, set(), set()
    for lef in files:
        master = pin = None
        for line in lef.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master, pin = words[1], None
            elif master and words[0] == "CLASS" and words[1] == "BLOCK":
                blocks.add(master)
            elif master and words[0] == "PIN":
                pin = words[1]
            elif master and pin and words[0] == "DIRECTION":
                directions[(master, pin)] = words[1]
            elif master and pin and words[:2] == ["USE", "CLOCK"]:
                clocks.add((master, pin))
            elif master and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    # the fakeram LEFs give clk as a signal pin
    for master in blocks:
        clocks.add((master, "clk"))
    return directions, clocks, blocks


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    if not Path(path).is_file():
        raise Fault(f"{path} does not exist")
    masters, ports, nets = {}, {}, []
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                masters[plain(words[1])] = words[2]
            elif section == "PINS" and words[0] == "-":
                match = re.search(r"\+ DIRECTION (\w+)", line)
                ports[plain(words[1])] = match.group(1) if match else "INOUT"
            elif section == "NETS":
                if words[0] == "-":
                    statement = line
                elif statement:
                    statement += line
                else:
                    continue
                # connections end where the first + or ; of the net stands
                end = min((index for index in (statement.find("+"), statement.find(";")) if index >= 0), default=-1)
                if end >= 0:
                    head = statement[:end].split(None, 2)
                    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[2] if len(head) > 2 else "")
                    nets.append((plain(head[1]), [(plain(owner), plain(pin)) for owner, pin in pins]))
                    statement = ""
    if not masters or not nets:
        raise Fault(f"{path} has no COMPONENTS or NETS section")
    return masters, ports, nets


class Netlist:
    def __init__(self, masters, ports, nets, directions, clocks, blocks):
        self.masters = masters
        self.blocks = blocks
        self.clock_pins = clocks
        self.sequential = {name for name, master in masters.items()
                           if master in blocks or any((master, pin) in clocks for pin in ("CLK", "clk"))}
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(list)
        self.drivers = {}
        self.sinks = {}
        for net, pins in nets:
            driver, sinks = None, []
            for owner, pin in pins:
                if owner == "PIN":
                    if ports.get(pin) == "INPUT":
                        driver = ("PIN", pin)
                    else:
                        sinks.append(("PIN", pin))
                    continue
                if owner not in masters:
                    raise Fault(f"net {net} connects to {owner}, which is not a component")
                direction = directions.get((masters[owner], pin))
                if direction is None:
                    raise Fault(f"no LEF direction for pin {pin} of {masters[owner]} ({owner})")
                if direction == "OUTPUT":
                    driver = (owner, pin)
                    self.outputs[owner].append(net)
                else:
                    sinks.append((owner, pin))
                    self.inputs[owner].append((net, pin))
            self.drivers[net] = driver
            self.sinks[net] = sinks

    def is_buffer(self, name):
        return re.match(r"(BUF|INV|HB)", self.masters[name]) is not None

    def clock_cells(self):
        """Cells on the way to a clock pin, walked backward through buffers, inverters and gates."""
        found = set()
        stack = [net for name in self.sequential for net, pin in self.inputs[name]
                 if (self.masters[name], pin) in self.clock_pins]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None or driver[0] == "PIN":
                continue
            owner = driver[0]
            if owner in self.sequential:
                # a clock gate passes the clock through its own clock pin only
                if self.masters[owner].startswith("ICG"):
                    stack += [input_net for input_net, pin in self.inputs[owner]
                              if (self.masters[owner], pin) in self.clock_pins]
                continue
            found.add(owner)
            stack += [input_net for input_net, _ in self.inputs[owner]]
        return found

    def cone(self, start, forward, memo):
        """Registers, gates and macros first reached from a cell, forward or backward, as a frozenset."""
        def neighbours(name):
            if forward:
                for net in self.outputs[name]:
                    for owner, _ in self.sinks[net]:
                        if owner != "PIN":
                            yield owner
            else:
                for net, _ in self.inputs[name]:
                    driver = self.drivers.get(net)
                    if driver and driver[0] != "PIN":
                        yield driver[0]

        stack = [(start, False)]
        active = set()
        while stack:
            name, expanded = stack.pop()
            if name in memo:
                continue
            if not expanded:
                active.add(name)
                stack.append((name, True))
                stack += [(other, False) for other in neighbours(name)
                          if other not in self.sequential and other not in memo and other not in active]
                continue
            active.discard(name)
            parts, ends = [], set()
            for other in neighbours(name):
                if other in self.sequential:
                    ends.add(other)
                elif other in memo:
                    parts.append(memo[other])
            if not ends and len(parts) == 1:
                memo[name] = parts[0]
            else:
                memo[name] = frozenset(ends.union(*parts))
        return memo[start]


def name_unit(name):
    for pattern, unit in PREFIXES:
        match = pattern.match(name)
        if match:
            return unit or f"tap {match.group(1)}"
    if name.startswith("spare_"):
        return "spares"
    if name.startswith("u_"):
        raise Fault(f"{name} lies in no known unit")
    return None


def attribute(rows, netlist):
    clock_cells = netlist.clock_cells()
    units, kinds = {}, {}
    forward_memo, backward_memo = {}, {}
    for name, master, *_ in rows:
        if name not in netlist.masters:
            raise Fault(f"{name} is in the power table but not in the DEF")
        if netlist.masters[name] != master:
            raise Fault(f"{name} is a {master} in the power table and a {netlist.masters[name]} in the DEF")

        if re.match(r"(FILLER|TAPCELL|DECAP)", master):
            kinds[name] = "fill and tap cells"
        elif master in netlist.blocks:
            kinds[name] = "SRAM macros, clock pin and internal"
        elif re.match(r"(SDF|DFF|ASYNC)", master):
            kinds[name] = "registers"
        elif master.startswith("ICG"):
            kinds[name] = "clock gates"
        elif name.startswith("clkbuf") or name in clock_cells:
            kinds[name] = "clock buffers"
        elif name.startswith("hold"):
            kinds[name] = "hold buffers"
        elif name.startswith("rebuffer"):
            kinds[name] = "rebuffers"
        elif re.fullmatch(r"(input|output)\d+", name):
            kinds[name] = "port buffers"
        elif re.match(r"(scan_en_tree|scan_out_driver)", name):
            kinds[name] = "scan enable and scan out buffers"
        else:
            kinds[name] = "other logic"

        unit = name_unit(name)
        if kinds[name] == "fill and tap cells":
            unit = "fill and tap cells"
        elif unit is None and kinds[name] == "clock buffers":
            unit = "clock tree"
        if unit is None:
            forward = Counter(name_unit(end) for end in netlist.cone(name, True, forward_memo))
            backward = Counter(name_unit(end) for end in netlist.cone(name, False, backward_memo))
            votes = forward or backward
            if votes:
                best = max(votes.values())
                tied = sorted(unit for unit, count in votes.items() if count == best)
                unit = max(tied, key=lambda unit: (backward.get(unit, 0), -tied.index(unit)))
            else:
                unit = "other/top"
        units[name] = unit

    missing = len(netlist.masters) - len(units)
    if missing:
        example = next(name for name in netlist.masters if name not in units)
        raise Fault(f"{missing} components of the DEF are not in the power table, such as {example}")
    return units, kinds


def trace_buffers(netlist, kinds, units, power):
    """Endpoint class of every hold buffer and rebuffer, through the buffers behind it."""
    def endpoints(name):
        pins, stack, seen = [], [name], set()
        while stack:
            cell = stack.pop()
            if cell in seen:
                continue
            seen.add(cell)
            for net in netlist.outputs[cell]:
                for owner, pin in netlist.sinks[net]:
                    if owner != "PIN" and owner not in netlist.sequential and netlist.is_buffer(owner):
                        stack.append(owner)
                    else:
                        pins.append((owner, pin))
        return pins

    def source(name):
        cell = name
        for _ in range(10000):
            nets = [net for net, _ in netlist.inputs[cell]]
            driver = netlist.drivers.get(nets[0]) if len(nets) == 1 else None
            if driver is None:
                return None
            if driver[0] == "PIN" or driver[0] in netlist.sequential or not netlist.is_buffer(driver[0]):
                return driver
            cell = driver[0]
        return None

    table = {kind: {label: [0, 0.0] for label in CLASSES} for kind in ("hold buffers", "rebuffers")}
    others = {kind: defaultdict(lambda: [0, 0.0]) for kind in table}
    for name, kind in kinds.items():
        if kind not in table:
            continue
        pins = endpoints(name)
        start = source(name)
        if (start and start[0] == "PIN") or any(owner == "PIN" for owner, _ in pins):
            label = "port paths"
        elif any(owner in netlist.sequential and netlist.masters[owner] in netlist.blocks for owner, _ in pins):
            label = "macro inputs"
        elif pins and all(owner in netlist.sequential and pin == "SI" for owner, pin in pins):
            label = "scan stitching"
        else:
            label = "others"
        table[kind][label][0] += 1
        table[kind][label][1] += power[name]
        if label == "others":
            reached = Counter(units[owner] for owner, _ in pins if owner != "PIN")
            unit = reached.most_common(1)[0][0] if reached else "other/top"
            others[kind][unit][0] += 1
            others[kind][unit][1] += power[name]
    return table, others


def macro_figure(limits, rows, blocks):
    if not Path(limits).is_file():
        raise Fault(f"{limits} does not exist")
    figures = tomllib.loads(Path(limits).read_text()).get("power", {}).get("macro_mw", {})
    count = Counter(master for _, master, *_ in rows if master in blocks)
    missing = sorted(master for master in count if master not in figures)
    if missing:
        raise Fault(f"{limits} states no macro_mw for {', '.join(missing)}")
    return count, {master: figures[master] for master in count}


def list_table(title, header, rows, widths):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def figures(values):
    return [f"{value:.2f}" for value in values]


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog=RULE, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--instances", required=True, help="per-instance power table of sign-off (power/instances.tsv)")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the same layout")
    parser.add_argument("--platform", help="platform folder with lef/ (default $PLATFORM_DIR, else $FLOW_HOME/platforms/asap7)")
    parser.add_argument("--limits", default="signoff/dpd.limits.toml", help="limits with [power] macro_mw")
    parser.add_argument("--report", help="sign-off report.json whose power_mw the grand total must match")
    parser.add_argument("--label", default="dpd")
    parser.add_argument("--out", required=True, help="RST file with the tables")
    parser.add_argument("--tsv", help="the same tables as tab-separated rows")
    parser.add_argument("--buffers", action="store_true", help="also trace hold buffers and rebuffers to their endpoints")
    parser.add_argument("--slvt", action="store_true", help="also give the SLVT cells, their leakage and power, by unit")
    arguments = parser.parse_args()

    try:
        rows = read_instances(arguments.instances)
        platform = arguments.platform or os.environ.get("PLATFORM_DIR")
        if not platform and os.environ.get("FLOW_HOME"):
            platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
        if not platform:
            raise Fault("no platform folder: give --platform or set PLATFORM_DIR or FLOW_HOME")
        directions, clocks, blocks = read_lefs(platform)
        netlist = Netlist(*read_def(arguments.def_path), directions, clocks, blocks)
        units, kinds = attribute(rows, netlist)
        count, per_macro = macro_figure(arguments.limits, rows, blocks)
        fixed = sum(count[master] * per_macro[master] for master in count)

        by_unit = {unit: [0, 0.0, 0.0, 0.0] for unit in UNITS}
        by_kind = {kind: [0, 0.0, 0.0, 0.0] for kind in KINDS}
        power = {}
        for name, master, internal, switching, leakage in rows:
            power[name] = internal + switching + leakage
            entry = by_unit[units[name]]
            entry[0] += 1
            entry[1] += internal
            entry[2] += switching
            entry[3] += leakage
            entry = by_kind[kinds[name]]
            entry[0] += 1
            if kinds[name] == "SRAM macros, clock pin and internal":
                entry[1] += internal
                entry[2] += switching
                by_kind["SRAM macros, leakage"][3] += leakage
            else:
                entry[1] += internal
                entry[2] += switching
                entry[3] += leakage

        cells = sum(entry[0] for entry in by_unit.values())
        internal, switching, leakage = (sum(entry[index] for entry in by_unit.values()) for index in (1, 2, 3))
        instances_total = internal + switching + leakage
        grand_total = instances_total + fixed
        unattributed = sum(by_unit["other/top"][1:])
        if unattributed > UNATTRIBUTED_PCT / 100 * instances_total:
            raise Fault(f"{unattributed:.3f} mW of {instances_total:.3f} mW stays unattributed to a unit, over {UNATTRIBUTED_PCT:g}%")

        checked = "not compared with a sign-off report"
        if arguments.report:
            if not Path(arguments.report).is_file():
                raise Fault(f"{arguments.report} does not exist")
            report = json.loads(Path(arguments.report).read_text()).get("figures", {})
            pairs = [("power_mw", grand_total), ("internal_power_mw", internal),
                     ("switching_power_mw", switching), ("leakage_power_mw", leakage)]
            for key, value in pairs:
                if key not in report:
                    raise Fault(f"{arguments.report} has no figure {key}")
                if abs(report[key] - value) > TOLERANCE_MW:
                    raise Fault(f"{key} is {report[key]:.3f} mW in {arguments.report}, "
                                f"but the instances and the macro figure give {value:.3f} mW")
            checked = f"within {TOLERANCE_MW:g} mW of power_mw in {arguments.report} ({report['power_mw']:.2f} mW)"
    except Fault as fault:
        sys.exit(f"power_breakdown: {fault}")

    header = ["unit", "cells", "internal (mW)", "switching (mW)", "leakage (mW)", "total (mW)"]
    fixed_text = " + ".join(f"{count[master]} x {per_macro[master]:g}" for master in sorted(count, reverse=True))
    fixed_row = [FIXED_ROW, "", "", "", "", f"{fixed:.2f}"]
    total_row = ["all", str(cells), *figures((internal, switching, leakage, grand_total))]
    unit_rows = [[unit, str(entry[0]), *figures(entry[1:] + [sum(entry[1:])])]
                 for unit, entry in by_unit.items() if entry[0]]
    kind_rows = [[kind, str(entry[0]) if entry[0] else "", *figures(entry[1:] + [sum(entry[1:])])]
                 for kind, entry in by_kind.items() if entry[0] or sum(entry[1:])]

    lines = [f".. generated by flow/power_breakdown.py from {arguments.instances} and {arguments.def_path}, not to be edited by hand", ""]
    lines += list_table(f"Power of {arguments.label} by unit", header, unit_rows + [fixed_row, total_row], [30, 10, 12, 12, 12, 12])
    lines += list_table(f"Power of {arguments.label} by kind of cell", ["kind"] + header[1:], kind_rows + [fixed_row, total_row], [30, 10, 12, 12, 12, 12])
    lines.append(f"The macro fixed figure, {fixed_text} = {fixed:.2f} mW, is the count of macros by master times the figure "
                 f"per macro that {arguments.limits} states (macro_mw). The grand total is {checked}.")
    lines.append("")

    tsv = [["table", "row", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw"]]
    tsv += [["unit", *row] for row in unit_rows + [fixed_row, total_row]]
    tsv += [["kind", *row] for row in kind_rows + [fixed_row, total_row]]

    if arguments.buffers:
        table, others = trace_buffers(netlist, kinds, units, power)
        rows_out = []
        for label in CLASSES:
            hold, rebuffer = table["hold buffers"][label], table["rebuffers"][label]
            rows_out.append([label, str(hold[0]), f"{hold[1]:.3f}", str(rebuffer[0]), f"{rebuffer[1]:.3f}"])
            tsv.append(["hold buffers", label, str(hold[0]), "", "", "", f"{hold[1]:.4f}"])
            tsv.append(["rebuffers", label, str(rebuffer[0]), "", "", "", f"{rebuffer[1]:.4f}"])
        totals = [sum(table[kind][label][index] for label in CLASSES) for kind in table for index in (0, 1)]
        rows_out.append(["all", str(totals[0]), f"{totals[1]:.3f}", str(totals[2]), f"{totals[3]:.3f}"])
        lines += list_table(f"Hold buffers and rebuffers of {arguments.label} by endpoint",
                            ["endpoints", "hold buffers", "power (mW)", "rebuffers", "power (mW)"], rows_out, [30, 12, 12, 12, 12])
        unit_rows = []
        units_seen = set(others["hold buffers"]) | set(others["rebuffers"])
        for unit in sorted(units_seen, key=lambda unit: -(others["hold buffers"][unit][1] + others["rebuffers"][unit][1])):
            hold, rebuffer = others["hold buffers"][unit], others["rebuffers"][unit]
            unit_rows.append([unit, str(hold[0]), f"{hold[1]:.3f}", str(rebuffer[0]), f"{rebuffer[1]:.3f}"])
        lines += list_table(f"Hold buffers and rebuffers of {arguments.label} ending in logic, by unit of the endpoints",
                            ["unit", "hold buffers", "power (mW)", "rebuffers", "power (mW)"], unit_rows, [30, 12, 12, 12, 12])

    if arguments.slvt:
        slvt = {}
        for name, master, internal, switching, leakage in rows:
            if master.endswith("_SL") and units[name] != "fill and tap cells":
                entry = slvt.setdefault(units[name], [0, 0.0, 0.0])
                entry[0] += 1
                entry[1] += leakage
                entry[2] += internal + switching + leakage
        all_leakage = sum(row[4] for row in rows)
        slvt_rows = [[unit, str(entry[0]), f"{entry[1]:.3f}", f"{entry[2]:.3f}"]
                     for unit, entry in sorted(slvt.items(), key=lambda item: -item[1][0])]
        total = [sum(entry[index] for entry in slvt.values()) for index in range(3)]
        slvt_rows.append(["all", str(total[0]), f"{total[1]:.3f}", f"{total[2]:.3f}"])
        logic_cells = sum(1 for name, *_ in rows if units[name] != "fill and tap cells" and kinds[name] != "SRAM macros, clock pin and internal")
        lines += list_table(f"SLVT cells of {arguments.label} by unit ({total[0]} of {logic_cells} cells, "
                            f"{total[1]:.3f} of {all_leakage:.3f} mW of cell and macro leakage)",
                            ["unit", "SLVT cells", "leakage (mW)", "power (mW)"], slvt_rows, [30, 12, 12, 12])
        tsv += [["slvt", row[0], row[1], "", "", row[2], row[3]] for row in slvt_rows]

    Path(arguments.out).write_text("\n".join(lines))
    if arguments.tsv:
        Path(arguments.tsv).write_text("\n".join("\t".join(row) for row in tsv) + "\n")
    print(f"power_breakdown: {len(rows)} instances, {grand_total:.2f} mW with {fixed:.2f} mW of macro figures, "
          f"{unattributed:.3f} mW unattributed, {checked}, written to {arguments.out}")


if __name__ == "__main__":
    main()
