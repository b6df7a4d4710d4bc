#!/usr/bin/env python3
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "flow"))
import power_sources

# Each fault is planted in the M7 straps of a copy of the routed DEF:
# no_straps drops them, short_straps keeps only their lowest 4 um, below
# every M8 stripe, and strap_gap cuts the first VDD strap under the centre
# of the lowest VDD stripe.
fault, source, target = sys.argv[1:4]
if fault not in ("no_straps", "short_straps", "strap_gap"):
    sys.exit(f"plant_fault: unknown fault {fault}")
width, offsets, pitch = power_sources.m8_grid(power_sources.read_settings("flow/settings.tcl"))
straps, die = power_sources.read_straps(source)
gap_x = round(straps["VDD"][0][0] * 1000)
gap_y = round(power_sources.stripe_centres(offsets["VDD"], width, pitch, die)[0] * 1000)

strap = re.compile(r"^(\s*NEW M7 (\d+) \+ SHAPE STRIPE) \( (\d+) (\d+) \) \( (\d+|\*) (\d+) \)(.*)$")
planted = 0
inside = False
with open(source) as reader, open(target, "w") as writer:
    for line in reader:
        inside = (inside or line.startswith("SPECIALNETS")) and not line.startswith("END SPECIALNETS")
        match = strap.match(line.rstrip("\n")) if inside else None
        if match:
            head, _, x, low, _, high, tail = match.groups()
            planted += 1
            if fault == "no_straps":
                continue
            if fault == "short_straps":
                line = f"{head} ( {x} {low} ) ( * {int(low) + 4000} ){tail}\n"
            elif int(x) == gap_x and int(low) < gap_y < int(high):
                line = (f"{head} ( {x} {low} ) ( * {gap_y - 200} ){tail}\n"
                        f"{head} ( {x} {gap_y + 200} ) ( * {high} ){tail}\n")
        writer.write(line)
if not planted:
    sys.exit(f"plant_fault: {source} has no M7 strap to plant {fault} in")
print(f"plant_fault: {fault} planted in {planted} M7 straps of {target}")
