#!/usr/bin/env python3
"""Turn output ports of a flat netlist's top module into plain wires."""
import argparse
import re
import sys


def strip_ports(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"strip_port: no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"strip_port: {top} has no port {port}")
    kept = [name for name in names if name not in ports]
    body_start = header.end()
    end = re.compile(r"\bendmodule\b").search(text, body_start)
    if not end:
        sys.exit(f"strip_port: module {top} has no end")
    body = text[body_start:end.start()]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+wire)?(\s*\[[^\]]*\])?\s*" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(3) or ''} {port};", body)
        if count != 1:
            sys.exit(f"strip_port: expected one output declaration of {port}, found {count}")
    head = text[:header.start()] + f"module {top}(" + ", ".join(kept) + ");"
    return head + body + text[end.start():]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()
    with open(args.netlist) as source:
        text = source.read()
    result = strip_ports(text, args.top, args.port)
    with open(args.output, "w") as target:
        target.write(result)


if __name__ == "__main__":
    main()
