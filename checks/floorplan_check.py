#!/usr/bin/env python3
"""Floorplan and scan check of a placed DEF against the layout settings.

Exit status: 0 when every rule passes, 1 when a rule fails, 2 when the check
cannot run (a missing or unreadable input counts as a failure, never a pass).
"""
import argparse
import fnmatch
import glob
import json
import os
import re
import sys

EDGE_RULES = [
    (r"cfr_.*", "west"),
    (r"thru_in\[\d+\]", "west"),
    (r"dac_.*", "east"),
    (r"rail_cmd.*", "east"),
    (r"thru_out\[\d+\]", "east"),
    (r"fb_.*", "south"),
    (r"scan_.*", "south"),
    (r"s_axi_.*", "north"),
    (r"clk|axi_clk|rst_n|axi_rst_n", "north"),
]
CENTRE_PORTS = {"clk", "axi_clk", "rst_n", "axi_rst_n"}
CENTRE_SHARE = 0.15
SCAN_CHAINS = 16
TOP_LAYER = 7
ROW_HEIGHT = 0.27


class Unreadable(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    if not match:
        raise Unreadable(f"layer {layer} is not a metal layer")
    return int(match.group(1))


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            match = re.fullmatch(r"set\s+(\w+)\s+(\{[^}]*\}|\S+)", text)
            if not match:
                raise Unreadable(f"{path}:{number}: unparsed line: {text}")
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lef_masters(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": None, "pins": {}}
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def def_statements(text, section):
    match = re.search(rf"^{section}\s+(\d+)\s*;(.*?)^END\s+{section}", text, re.S | re.M)
    if not match:
        raise Unreadable(f"DEF has no {section} section")
    body = match.group(2)
    statements = [" ".join(item.split()) for item in body.split(";") if item.strip()]
    return int(match.group(1)), statements


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not units or not die:
        raise Unreadable("DEF has no UNITS or no rectangular DIEAREA")
    scale = float(units.group(1))
    design["die"] = [int(value) / scale for value in die.groups()]

    design["rows"] = []
    for match in re.finditer(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count, step = int(match.group(3)), int(match.group(4)), int(match.group(6)), int(match.group(8))
        design["rows"].append((x / scale, y / scale, (x + count * step) / scale))
    row_lines = len(re.findall(r"^ROW\s", text, re.M))
    if row_lines != len(design["rows"]):
        raise Unreadable("a ROW statement could not be read")

    count, statements = def_statements(text, "COMPONENTS")
    components = {}
    for statement in statements:
        match = re.match(r"- (\S+) (\S+)(.*)$", statement)
        if not match:
            raise Unreadable(f"unparsed component: {statement[:80]}")
        name, master, rest = plain(match.group(1)), match.group(2), match.group(3)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        components[name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }
    if len(components) != count:
        raise Unreadable(f"COMPONENTS declares {count} and holds {len(components)}")
    design["components"] = components

    count, statements = def_statements(text, "PINS")
    pins = {}
    for statement in statements:
        match = re.match(r"- (\S+) \+ NET (\S+)(.*)$", statement)
        if not match:
            raise Unreadable(f"unparsed pin: {statement[:80]}")
        name, rest = plain(match.group(1)), match.group(3)
        use = re.search(r"\+ USE (\S+)", rest)
        direction = re.search(r"\+ DIRECTION (\S+)", rest)
        shapes = re.findall(r"\+ LAYER (\S+)(?: MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", rest)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        pins[name] = {
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else None,
            "shapes": [(layer, [int(value) / scale for value in box]) for layer, *box in shapes],
            "place": (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4)) if place else None,
        }
    if len(pins) != count:
        raise Unreadable(f"PINS declares {count} and holds {len(pins)}")
    design["pins"] = pins

    count, statements = def_statements(text, "NETS")
    nets = {}
    wire_layers = set()
    for statement in statements:
        match = re.match(r"- (\S+)(.*)$", statement)
        if not match:
            raise Unreadable(f"unparsed net: {statement[:80]}")
        name, rest = plain(match.group(1)), match.group(2)
        connections = [(plain(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", rest.split("+")[0])]
        nets[name] = connections
        wire_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d+)", rest))
    if len(nets) != count:
        raise Unreadable(f"NETS declares {count} and holds {len(nets)}")
    design["nets"] = nets
    design["wire_layers"] = wire_layers

    special = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW|FIXED|SHAPE \S+) (M\d+)", special.group(1))) if special else set()
    return design


def transform(place, box):
    x, y, orient = place
    x0, y0, x1, y1 = box
    corners = [(x0, y0), (x1, y1)]
    turned = {
        "N": lambda a, b: (a, b), "S": lambda a, b: (-a, -b), "W": lambda a, b: (-b, a), "E": lambda a, b: (b, -a),
        "FN": lambda a, b: (-a, b), "FS": lambda a, b: (a, -b), "FW": lambda a, b: (b, a), "FE": lambda a, b: (-b, -a),
    }[orient]
    points = [turned(a, b) for a, b in corners]
    xs = [x + a for a, _ in points]
    ys = [y + b for _, b in points]
    return min(xs), min(ys), max(xs), max(ys)


class Report:
    def __init__(self):
        self.failed = False

    def rule(self, name, faults, passed):
        if faults:
            self.failed = True
            for fault in faults[:20]:
                print(f"FAIL {name}: {fault}")
            if len(faults) > 20:
                print(f"FAIL {name}: {len(faults) - 20} more")
        else:
            print(f"PASS {name}: {passed}")


def component_box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def macro_halo(component, box, settings):
    pin, back, end = (float(settings[key]) for key in ("halo_pin", "halo_back", "halo_end"))
    left, right = (back, pin) if component["orient"] == "FN" else (pin, back)
    return box[0] - left, box[1] - end, box[2] + right, box[3] + end


def overlaps(a, b):
    epsilon = 1e-6
    return a[0] < b[2] - epsilon and b[0] < a[2] - epsilon and a[1] < b[3] - epsilon and b[1] < a[3] - epsilon


def check_utilization(design, record, settings, masters, report):
    faults = []
    x0, y0, x1, y1 = record["core"]
    core = (x1 - x0) * (y1 - y0)
    target = float(settings["core_utilization"])
    synthesis = (record["cell_area_um2"] + record["macro_area_um2"]) / core
    if not target - 0.01 <= synthesis <= target + 1e-9:
        faults.append(f"core sized for {100 * synthesis:.1f}% at synthesis, the target is {100 * target:.0f}%")
    margin = float(settings["core_margin"])
    die = design["die"]
    if abs(die[2] - die[0] - (x1 - x0) - 2 * margin) > 1e-3 or abs((die[2] - die[0]) - (die[3] - die[1])) > 1e-3:
        faults.append("die is not square or does not match the recorded core and margin")
    limit = float(settings["channel_density"])
    for channel in record.get("channels", []):
        if channel["density"] > limit + 1e-6:
            faults.append(f"channel of {channel['logic']} at {100 * channel['density']:.1f}% density at synthesis")
    # fill and decap cells of a routed layout are not utilization
    fill = settings["filler_masters"].split() + ["DECAP*"]
    placed = sum(
        masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1]
        for c in design["components"].values()
        if c["status"] != "UNPLACED" and not any(fnmatch.fnmatchcase(c["master"], pattern) for pattern in fill)
    )
    ceiling = float(settings["placed_utilization_max"])
    if placed / core > ceiling:
        faults.append(f"placed utilization {100 * placed / core:.1f}% above {100 * ceiling:.0f}%")
    report.rule("utilization", faults, f"{100 * synthesis:.1f}% at synthesis, {100 * placed / core:.1f}% placed")


def check_keepouts(design, settings, masters, report):
    faults = []
    halos = []
    for name, component in design["components"].items():
        if component["master"].startswith("fakeram"):
            halos.append((name, macro_halo(component, component_box(component, masters), settings)))
    for name, component in design["components"].items():
        if component["master"].startswith("fakeram") or component["status"] == "UNPLACED":
            continue
        box = component_box(component, masters)
        for macro, halo in halos:
            if overlaps(box, halo):
                faults.append(f"{name} lies in the halo of {macro}")
    for x0, y, x1 in design["rows"]:
        for macro, halo in halos:
            if overlaps((x0, y, x1, y + ROW_HEIGHT), halo):
                faults.append(f"a row at y {y:.3f} enters the halo of {macro}")
                break
    report.rule("keepouts", faults, f"no cell or row in the halos of {len(halos)} macros")


def port_edge(pin, die):
    box = None
    for _, shape in pin["shapes"]:
        placed = transform(pin["place"], shape)
        box = placed if box is None else (min(box[0], placed[0]), min(box[1], placed[1]), max(box[2], placed[2]), max(box[3], placed[3]))
    epsilon = 1e-3
    edges = []
    if abs(box[0] - die[0]) < epsilon:
        edges.append("west")
    if abs(box[2] - die[2]) < epsilon:
        edges.append("east")
    if abs(box[1] - die[1]) < epsilon:
        edges.append("south")
    if abs(box[3] - die[3]) < epsilon:
        edges.append("north")
    return edges, box


def check_pins(design, report):
    faults = []
    die = design["die"]
    centres = {}
    signal = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name, pin in sorted(signal.items()):
        if pin["place"] is None or not pin["shapes"]:
            faults.append(f"{name} is not placed")
            continue
        wanted = next((edge for pattern, edge in EDGE_RULES if re.fullmatch(pattern, name)), None)
        if wanted is None:
            faults.append(f"{name} has no edge in the rules")
            continue
        edges, box = port_edge(pin, die)
        if edges != [wanted]:
            faults.append(f"{name} is on {' and '.join(edges) or 'no edge'}, not {wanted}")
        centres[name] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if name in CENTRE_PORTS and abs(centres[name][0] - (die[0] + die[2]) / 2) > CENTRE_SHARE * (die[2] - die[0]):
            faults.append(f"{name} is not near the centre of the north edge")
    pairs = 0
    for name in centres:
        match = re.fullmatch(r"thru_in\[(\d+)\]", name)
        if not match:
            continue
        partner = f"thru_out[{match.group(1)}]"
        if partner not in centres:
            faults.append(f"{name} has no {partner}")
        elif abs(centres[name][1] - centres[partner][1]) > 1e-3:
            faults.append(f"{name} at y {centres[name][1]:.3f} and {partner} at y {centres[partner][1]:.3f}")
        pairs += 1
    report.rule("pin_sides", faults, f"{len(signal)} ports on their edges, {pairs} pass-through pairs level")


def bus_pins(design):
    found = {}
    for name, pin in design["pins"].items():
        if re.fullmatch(r"thru_(in|out)\[\d+\]", name) and pin["place"] is not None and pin["shapes"]:
            box = port_edge(pin, design["die"])[1]
            found[name] = (pin["shapes"][0][0], (box[1] + box[3]) / 2)
    return found


# Bus pins sit where those of the reference layout sit, measured from
# thru_in[0], so that one vertical shift joins the two blocks in a bus row.
def check_bus_offsets(design, reference, report):
    faults = []
    pins = bus_pins(design)
    wanted = bus_pins(reference)
    if "thru_in[0]" not in wanted:
        raise Unreadable("the reference layout has no thru_in[0]")
    if "thru_in[0]" not in pins:
        faults.append("thru_in[0] is not placed")
    else:
        for name in sorted(set(pins) - set(wanted)):
            faults.append(f"{name} is not a bus pin of the reference")
        for name in sorted(set(wanted) - set(pins)):
            faults.append(f"{name} of the reference has no pin here")
        origin, wanted_origin = pins["thru_in[0]"][1], wanted["thru_in[0]"][1]
        for name in sorted(set(pins) & set(wanted)):
            layer, y = pins[name]
            wanted_layer, wanted_y = wanted[name]
            if layer != wanted_layer:
                faults.append(f"{name} is on {layer}, the reference on {wanted_layer}")
            if abs((y - origin) - (wanted_y - wanted_origin)) > 1e-3:
                faults.append(f"{name} is {y - origin:.3f} um from thru_in[0], the reference {wanted_y - wanted_origin:.3f} um")
    shift = pins["thru_in[0]"][1] - wanted["thru_in[0]"][1] if "thru_in[0]" in pins else 0.0
    report.rule("bus_offsets", faults, f"{len(pins)} bus pins at the offsets of the reference, shifted {shift:+.3f} um")


def check_orientation(design, settings, masters, report):
    faults = []
    columns = {}
    gap = float(settings["stack_gap"])
    for name, component in design["components"].items():
        if not component["master"].startswith("fakeram"):
            continue
        tap = re.search(r"g_tap[^0-9A-Za-z]{0,3}(\d+)", name)
        role = re.search(r"u_ram_(\w+?)[^0-9A-Za-z]", name + ".")
        if tap:
            key, wanted = f"tap{tap.group(1)}", "FN" if int(tap.group(1)) % 2 == 0 else "N"
        elif "u_capture" in name and role:
            key, wanted = f"capture_{role.group(1)}", "FN" if role.group(1) == "tx" else "N"
        elif "u_transient" in name:
            key, wanted = "transient", "FN"
        else:
            faults.append(f"{name} belongs to no column")
            continue
        if component["orient"] != wanted:
            faults.append(f"{name} is {component['orient']}, its column wants {wanted}")
        columns.setdefault(key, []).append(component_box(component, masters))
    order = [key for key in ("tap0", "tap1", "capture_tx", "capture_fb", "tap2", "tap3", "tap4", "transient") if key in columns]
    lefts = []
    for key in order:
        boxes = sorted(columns[key], key=lambda box: box[1])
        if len({round(box[0], 3) for box in boxes}) != 1:
            faults.append(f"{key} macros do not stand in one column")
        for lower, upper in zip(boxes, boxes[1:]):
            if abs(upper[1] - lower[3] - gap) > 1e-3:
                faults.append(f"{key} macros are not stacked {gap} um apart")
        lefts.append((key, boxes[0][0]))
    for (key, x), (next_key, next_x) in zip(lefts, lefts[1:]):
        if next_x <= x:
            faults.append(f"{next_key} is not east of {key}")
    report.rule("macro_orientation", faults, f"{len(columns)} columns in order, each facing its channel")


class Netlist:
    def __init__(self, design, masters):
        self.components = design["components"]
        self.masters = masters
        self.pin_net = {}
        self.port_net = {}
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                if inst == "PIN":
                    self.port_net[pin] = net
                else:
                    self.pin_net[(inst, pin)] = net
        self.nets = design["nets"]

    def direction(self, inst, pin):
        master = self.masters.get(self.components[inst]["master"])
        if master is None or pin not in master["pins"]:
            raise Unreadable(f"no direction for {inst}/{pin}")
        return master["pins"][pin]

    def master(self, inst):
        return self.components[inst]["master"]

    def follows(self, inst):
        return re.match(r"(BUF|INV|HB)", self.master(inst)) is not None

    def clock_source(self, inst, pin="CLK"):
        net = self.pin_net.get((inst, pin))
        for _ in range(64):
            if net is None:
                return None
            driver = None
            for other, other_pin in self.nets[net]:
                if other == "PIN":
                    return other_pin
                if self.direction(other, other_pin) == "OUTPUT":
                    driver = other
            if driver is None:
                return None
            if self.master(driver).startswith("ICG"):
                net = self.pin_net.get((driver, "CLK"))
            elif self.follows(driver):
                net = self.pin_net.get((driver, "A"))
            else:
                return None
        return None

    def next_links(self, net, seen):
        found = []
        queue = [net]
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.nets[current]:
                if inst == "PIN":
                    found.append(("port", pin))
                elif pin == "SI":
                    found.append(("flop", inst))
                elif self.follows(inst) and self.direction(inst, pin) == "INPUT":
                    output = next((p for p, d in self.masters[self.master(inst)]["pins"].items() if d == "OUTPUT"), None)
                    if (inst, output) in self.pin_net:
                        queue.append(self.pin_net[(inst, output)])
        return found


def check_chains(design, masters, report):
    faults = []
    netlist = Netlist(design, masters)
    scan = {name for name, c in design["components"].items() if re.match(r"SDF[HL]", c["master"])}
    plain_flops = [name for name, c in design["components"].items() if re.match(r"(DFF|DHL|DLL)", c["master"])]
    for name in plain_flops:
        faults.append(f"{name} ({design['components'][name]['master']}) is not a scan flop")
    chains = []
    for chain in range(SCAN_CHAINS):
        start = f"scan_in[{chain}]"
        if start not in netlist.port_net:
            faults.append(f"{start} drives nothing")
            chains.append([])
            continue
        flops = []
        seen = set()
        net = netlist.port_net[start]
        end = None
        while net is not None:
            links = [link for link in netlist.next_links(net, seen) if link != ("port", start)]
            steps = [link for link in links if link[0] == "flop" or re.fullmatch(r"scan_out\[\d+\]", link[1])]
            if len(steps) != 1:
                faults.append(f"chain {chain} forks or stops after {len(flops)} flops ({steps[:3]})")
                break
            kind, name = steps[0]
            if kind == "port":
                end = name
                break
            flops.append(name)
            net = netlist.pin_net.get((name, "QN"))
        if end is not None and end != f"scan_out[{chain}]":
            faults.append(f"chain {chain} ends at {end}")
        chains.append(flops)
    on_chain = {}
    for chain, flops in enumerate(chains):
        clocks = {netlist.clock_source(flop) for flop in flops}
        wanted = "axi_clk" if chain == SCAN_CHAINS - 1 else "clk"
        if flops and clocks != {wanted}:
            faults.append(f"chain {chain} is clocked by {sorted(str(c) for c in clocks)}, not {wanted} alone")
        for flop in flops:
            if flop in on_chain:
                faults.append(f"{flop} is on chains {on_chain[flop]} and {chain}")
            on_chain[flop] = chain
    missing = scan - set(on_chain)
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    lengths = [len(flops) for flops in chains[: SCAN_CHAINS - 1]]
    if lengths and max(lengths) - min(lengths) > 1:
        faults.append(f"core-clock chains range from {min(lengths)} to {max(lengths)} flops")
    report.rule("chains", faults, f"{SCAN_CHAINS} chains, {len(on_chain)} scan flops, lengths {min(lengths)} to {max(lengths)} and {len(chains[-1])}")


def check_layers(design, settings, report):
    faults = []
    for key, value in settings.items():
        if key.endswith("routing_layer") or key.startswith("pin_layer"):
            if layer_number(value) > TOP_LAYER:
                faults.append(f"setting {key} names {value}")
    for name, pin in design["pins"].items():
        for layer, _ in pin["shapes"]:
            if pin["use"] not in ("POWER", "GROUND") and layer_number(layer) > TOP_LAYER:
                faults.append(f"port {name} on {layer}")
    for layer in sorted(design["wire_layers"] | design["special_layers"]):
        if layer_number(layer) > TOP_LAYER:
            faults.append(f"wires on {layer}")
    report.rule("routing_layers", faults, f"signals and supplies on M{TOP_LAYER} and below")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--bus-reference", help="a layout whose bus pin offsets this one must keep")
    options = parser.parse_args()
    try:
        settings = read_settings(options.settings)
        with open(options.record) as handle:
            record = json.load(handle)
        lefs = sorted(glob.glob(os.path.join(options.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
        lefs += [os.path.join(options.platform, "lef", f"{master}.lef") for master in settings["macro_masters"].split()]
        if len(lefs) < 3:
            raise Unreadable(f"no cell LEF under {options.platform}")
        masters = read_lef_masters(lefs)
        design = read_def(options.layout)
        unknown = {c["master"] for c in design["components"].values()} - set(masters)
        if unknown:
            raise Unreadable(f"masters without a LEF: {sorted(unknown)[:5]}")
        report = Report()
        check_utilization(design, record, settings, masters, report)
        check_keepouts(design, settings, masters, report)
        check_pins(design, report)
        if options.bus_reference:
            check_bus_offsets(design, read_def(options.bus_reference), report)
        check_orientation(design, settings, masters, report)
        check_chains(design, masters, report)
        check_layers(design, settings, report)
    except Exception as error:
        print(f"ERROR the check could not run: {type(error).__name__}: {error}")
        return 2
    print("floorplan check " + ("failed" if report.failed else "passed"))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
