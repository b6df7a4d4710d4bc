#!/usr/bin/env python3
"""Copy a DEF with thru_out[7] one M6 track higher and thru_in[200] moved to M5."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
track = round(0.128 * units)


def move(match):
    return f"{match.group(1)}{int(match.group(2)) + track} )"


def edit(name, change):
    global text
    pattern = re.compile(r"(    - " + re.escape(name) + r" \+ NET .*?;)", re.S)
    found = pattern.search(text)
    if not found:
        sys.exit(f"plant_fault: {name} not found in {source}")
    text = text[:found.start()] + change(found.group(1)) + text[found.end():]


edit("thru_out[7]", lambda pin: re.sub(r"(\+ (?:PLACED|FIXED) \( -?\d+ )(-?\d+) \)", move, pin))
edit("thru_in[200]", lambda pin: pin.replace("+ LAYER M6 ", "+ LAYER M5 "))
open(target, "w").write(text)
