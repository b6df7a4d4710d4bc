#!/usr/bin/env python3
import re
import sys

# Moves every third LVT or RVT cell to SLVT, as an unchecked Vt swap in
# repair would, which lifts the SLVT share well above its limit.
source, target = sys.argv[1:3]
count = 0


def swap(match):
    global count
    count += 1
    return f"{match.group(1)}_ASAP7_75t_SL " if count % 3 == 0 else match.group(0)


with open(source) as handle:
    text = re.sub(r"^(\s*\w+)_ASAP7_75t_(?:L|R) ", swap, handle.read(), flags=re.M)
with open(target, "w") as handle:
    handle.write(text)
