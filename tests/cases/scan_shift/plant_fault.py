#!/usr/bin/env python3
import re
import sys

# Ties scan enable low on the first flop of chain 3, as if its SE pin had
# been left off the scan_en tree. The flop then takes D while shifting.
source, target = sys.argv[1:3]
with open(source) as handle:
    statements = handle.read().split(";")


def connected(pin, net):
    pattern = re.compile(r"\." + pin + r"\(\s*" + re.escape(net) + r"\s*\)")
    return [index for index, statement in enumerate(statements) if pattern.search(statement)]


net = "scan_in[3]"
for _ in range(16):
    flops = connected("SI", net)
    if flops:
        statement = statements[flops[0]]
        statements[flops[0]] = re.sub(r"\.SE\([^()]*\)", ".SE(1'b0)", statement)
        print(f"plant_fault: SE tied low on {statement.split('(')[0].split()[-1]}")
        break
    buffers = [index for index in connected("A", net) if re.match(r"\s*(BUF|HB)", statements[index])]
    if not buffers:
        sys.exit(f"plant_fault: {net} reaches no flop through buffers")
    net = re.search(r"\.Y\(([^()]+)\)", statements[buffers[0]]).group(1).strip()
else:
    sys.exit("plant_fault: the first flop of chain 3 was not found")

with open(target, "w") as handle:
    handle.write(";".join(statements))
