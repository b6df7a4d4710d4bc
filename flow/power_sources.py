#!/usr/bin/env python3
"""Supply feed points at the crossings of the parent's M8 stripes with the block's M7 straps."""
import argparse
import re
import sys
import tomllib
from pathlib import Path

NETS = ("VDD", "VSS")
BEGIN = "# power sources written by flow/power_sources.py from the routed DEF, not to be edited by hand"
END = "# end of the power sources written by flow/power_sources.py"


class Fault(Exception):
    pass


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.fullmatch(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}").split()
    return settings


def m8_grid(settings):
    try:
        width, spacing, pitch, offset = (float(value) for value in settings["soc_m8_stripe"])
    except (KeyError, ValueError):
        raise Fault("the settings have no soc_m8_stripe {width spacing pitch offset}")
    if width <= 0 or pitch < 2 * width + spacing:
        raise Fault(f"soc_m8_stripe {width} {spacing} {pitch} {offset} does not fit two nets in a pitch")
    return width, {"VDD": offset, "VSS": offset + width + spacing}, pitch


def read_straps(path):
    """M7 straps of each supply net as (x, width, spans) in um, from the SPECIALNETS section."""
    units, die, section = None, None, []
    with open(path) as handle:
        inside = False
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                die = [float(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif inside:
                section.append(line.strip())
    if units is None or die is None or not section:
        raise Fault(f"{path} has no units, die area or SPECIALNETS section")

    straps = {net: {} for net in NETS}
    for statement in " ".join(section).split(";"):
        name = re.match(r"\s*-\s+(\S+)", statement)
        if not name or name.group(1) not in straps:
            continue
        for layer, width, body in re.findall(r"(?:\+\s*ROUTED|\+\s*FIXED|NEW)\s+(\S+)\s+(\d+)(.*?)(?=\+\s*ROUTED|\+\s*FIXED|NEW|$)", statement):
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", body)
            if layer != "M7" or len(points) != 2:
                continue
            (x0, y0), (x1, y1) = points
            x1, y1 = (x0 if x1 == "*" else x1), (y0 if y1 == "*" else y1)
            if x0 == x1 and y0 != y1:
                x, low, high = float(x0) / units, min(float(y0), float(y1)) / units, max(float(y0), float(y1)) / units
                straps[name.group(1)].setdefault((x, float(width) / units), []).append((low, high))

    for net, columns in straps.items():
        straps[net] = []
        for (x, width), spans in sorted(columns.items()):
            spans.sort()
            joined = [list(spans[0])]
            for low, high in spans[1:]:
                if low <= joined[-1][1]:
                    joined[-1][1] = max(joined[-1][1], high)
                else:
                    joined.append([low, high])
            straps[net].append((x, width, joined))
    return straps, [value / units for value in die]


def first_bus_pin(path, pin="thru_in[0]"):
    """Height in um of the first pass-through pin above the die's origin."""
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    place = re.search(r"^\s*- " + re.escape(pin) + r" \+ NET[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not place:
        raise Fault(f"{path} has no units or no placed pin {pin}")
    return int(place.group(2)) / float(units.group(1))


def bus_row_shift(own, reference):
    """How far the block's origin stands above the reference's when their buses line up."""
    return round(first_bus_pin(reference) - first_bus_pin(own), 4)


def stripe_centres(offset, width, pitch, die):
    centre = offset
    while centre - pitch + width / 2 > die[1]:
        centre -= pitch
    while centre + width / 2 <= die[1]:
        centre += pitch
    centres = []
    while centre - width / 2 < die[3]:
        centres.append(centre)
        centre += pitch
    return centres


def crossings(straps, die, width, offsets, pitch):
    points = {}
    for net in NETS:
        if not straps[net]:
            raise Fault(f"{net} has no M7 strap in the DEF")
        points[net] = []
        for x, _, spans in straps[net]:
            for centre in stripe_centres(offsets[net], width, pitch, die):
                if not any(low < centre + width / 2 and centre - width / 2 < high for low, high in spans):
                    continue
                if not any(low <= centre <= high for low, high in spans):
                    raise Fault(f"{net} crossing at ({x:g}, {centre:g}) lies off every M7 strap of the net, "
                                "since the M8 stripe meets only the end of a strap or a gap in it")
                points[net].append((round(x, 3), round(centre, 3)))
        if not points[net]:
            raise Fault(f"{net} has no crossing with the M8 stripes at {offsets[net]:g} um + k * {pitch:g} um")
    return points


def block_text(points, straps, settings, width, offsets, pitch, placement=None):
    try:
        cut, cut_pitch = (float(value) for value in settings["soc_v7_cut"])
    except (KeyError, ValueError):
        raise Fault("the settings have no soc_v7_cut {size pitch}")
    strap = min(strap_width for net in NETS for _, strap_width, _ in straps[net])
    across, along = (int((extent - cut) / cut_pitch + 1e-9) + 1 for extent in (strap, width))
    lines = [BEGIN,
             f"# M8 stripes {width:g} um wide every {pitch:g} um, "
             + ", ".join(f"{net} at {offsets[net]:g} um" for net in NETS)
             + f", {across} x {along} V7 cuts a crossing"]
    if placement:
        lines.append(placement)
    for net in NETS:
        columns = {}
        for x, y in points[net]:
            columns.setdefault(x, []).append(f'["M7", {x:g}, {y:g}]')
        rows = [", ".join(column) for _, column in sorted(columns.items())]
        lines.append(f"sources.{net} = [")
        lines += [f"  {row}," for row in rows]
        lines.append("]")
    lines.append(END)
    return lines


def insert(text, block):
    lines = text.splitlines()
    if BEGIN in lines or END in lines:
        if lines.count(BEGIN) != 1 or lines.count(END) != 1 or lines.index(BEGIN) > lines.index(END):
            raise Fault("the configuration's power sources markers are not one begin line and one end line")
        return lines[:lines.index(BEGIN)] + block + lines[lines.index(END) + 1:]
    headers = [index for index, line in enumerate(lines) if re.match(r"\s*\[", line)]
    power = [index for index in headers if lines[index].strip() == "[power]"]
    if not power:
        return lines + ["", "[power]"] + block
    later = [index for index in headers if index > power[0]]
    end = later[0] if later else len(lines)
    while end > power[0] + 1 and (not lines[end - 1].strip() or lines[end - 1].lstrip().startswith("#")):
        end -= 1
    return lines[:end] + block + lines[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--config", required=True)
    parser.add_argument("--bus-reference", help="routed DEF of the block whose bus this one lines up with in the bus row; "
                        "the stripes' offset of the settings is taken in that block's frame")
    parser.add_argument("--check", action="store_true",
                        help="write nothing, and fail unless the configuration holds the sources that would be written")
    arguments = parser.parse_args()

    try:
        for path in (arguments.def_path, arguments.settings, arguments.config):
            if not Path(path).is_file():
                raise Fault(f"{path} does not exist")
        settings = read_settings(arguments.settings)
        width, offsets, pitch = m8_grid(settings)
        placement = None
        if arguments.bus_reference:
            if not Path(arguments.bus_reference).is_file():
                raise Fault(f"{arguments.bus_reference} does not exist")
            shift = bus_row_shift(arguments.def_path, arguments.bus_reference)
            offsets = {net: round((offset - shift) % pitch, 4) for net, offset in offsets.items()}
            placement = (f"# in the bus row its origin stands {shift:g} um above that of the block routed as "
                         f"{Path(arguments.bus_reference).name}, so that the thru_in[0] pins are level")
        straps, die = read_straps(arguments.def_path)
        points = crossings(straps, die, width, offsets, pitch)

        config = Path(arguments.config)
        block = block_text(points, straps, settings, width, offsets, pitch, placement)
        if arguments.check:
            lines = config.read_text().splitlines()
            if lines.count(BEGIN) != 1 or lines.count(END) != 1 or lines.index(BEGIN) > lines.index(END):
                raise Fault(f"{config} has no single block of power sources")
            held = lines[lines.index(BEGIN):lines.index(END) + 1]
            if held != block:
                differing = next(index for index in range(max(len(held), len(block)))
                                 if index >= len(held) or index >= len(block) or held[index] != block[index])
                raise Fault(f"{config} does not hold the sources of this placement; first difference in line "
                            f"{differing + 1} of the block: "
                            f"'{held[differing] if differing < len(held) else ''}' where "
                            f"'{block[differing] if differing < len(block) else ''}' is due")
            for net in NETS:
                print(f"power_sources: {config} holds the {len(points[net])} {net} crossings of this placement")
            return
        text = "\n".join(insert(config.read_text(), block)) + "\n"
        try:
            written = tomllib.loads(text)
        except tomllib.TOMLDecodeError as error:
            raise Fault(f"{config} would not be valid TOML with the sources: {error}")
        if any(len(written.get("power", {}).get("sources", {}).get(net, [])) != len(points[net]) for net in NETS):
            raise Fault(f"{config} would not hold the sources under [power]")
        config.write_text(text)
    except Fault as fault:
        sys.exit(f"power_sources: {fault}")

    for net in NETS:
        print(f"power_sources: {net} at {len(points[net])} crossings of {len(straps[net])} M7 straps, written to {config}")


if __name__ == "__main__":
    main()
