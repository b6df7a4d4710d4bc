#!/usr/bin/env python3
import argparse
import os
import random
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, Unreadable, read_liberty  # noqa: E402

SHIFT_NS = 10
CHECKED_BITS = 512


class Fault(Exception):
    pass


class Chains:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.drivers = {}
        for (inst, pin), net in netlist.pin_net.items():
            cell = cells.get(netlist.instances[inst][0])
            if cell and cell.pins.get(pin) == "output":
                self.drivers[net] = (inst, pin)
        self.output_ports = {netlist.resolve(port): port for port in netlist.outputs}
        self.input_ports = {netlist.resolve(port): port for port in netlist.inputs}

    def cell(self, inst):
        return self.cells.get(self.netlist.instances[inst][0])

    # scan inputs and output ports reached from a net through buffers and inverters
    def reach(self, net, inverted):
        sinks, ports = [], []
        queue, seen = [(net, inverted)], set()
        while queue:
            net, inverted = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.output_ports:
                ports.append((self.output_ports[net], inverted))
            for inst, pin in self.netlist.loads.get(net, []):
                cell = self.cell(inst)
                if cell is None:
                    continue
                if pin == "SI" and cell.scan_output():
                    sinks.append((inst, inverted))
                    continue
                follower = cell.follower()
                if follower and follower[0] == pin:
                    output = self.netlist.pin_net.get((inst, follower[1]))
                    if output:
                        queue.append((output, inverted ^ follower[2]))
        return sinks, ports

    def clock_of(self, inst, pin="CLK"):
        net = self.netlist.pin_net.get((inst, pin))
        for _ in range(128):
            if net is None:
                return None
            if net in self.input_ports:
                return self.input_ports[net]
            if net not in self.drivers:
                return None
            driver, _ = self.drivers[net]
            cell = self.cell(driver)
            if cell is None:
                return None
            if cell.gate:
                net = self.netlist.pin_net.get((driver, cell.gate_pins.get("clock")))
            elif cell.follower():
                net = self.netlist.pin_net.get((driver, cell.follower()[0]))
            else:
                return None
        return None

    def trace(self, scan_in, scan_out):
        net = self.netlist.resolve(scan_in)
        inverted = False
        flops = []
        on_chain = set()
        while True:
            sinks, ports = self.reach(net, inverted)
            if len(sinks) > 1:
                raise Fault(f"after {len(flops)} flops the chain forks into {len(sinks)} scan inputs")
            ends = [inverts for port, inverts in ports if port == scan_out]
            if sinks and ends:
                raise Fault(f"{scan_out} is driven after {len(flops)} flops, and the chain goes on")
            if not sinks:
                if not ends:
                    raise Fault(f"after {len(flops)} flops the chain reaches neither a scan input nor {scan_out}")
                return flops, ends[0]
            inst, inverted = sinks[0]
            if inst in on_chain:
                raise Fault(f"the chain loops back to {inst}")
            on_chain.add(inst)
            flops.append(inst)
            pin, inverts = self.cell(inst).scan_output()
            net = self.netlist.pin_net.get((inst, pin))
            if net is None:
                raise Fault(f"{inst}/{pin} is not connected")
            inverted ^= inverts


def module_names(path):
    with open(path) as handle:
        return set(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))


def gate_model(cell):
    pins = cell.gate_pins
    if not cell.gate.startswith("latch_posedge") or not {"enable", "clock", "out"} <= pins.keys():
        raise Unreadable(f"{cell.name} is a {cell.gate} clock gate, which has no model here")
    enable = pins["enable"] + (f" | {pins['test']}" if "test" in pins else "")
    ports = ", ".join(f"input {pin}" for pin in cell.inputs()) + f", output {pins['out']}"
    return (f"module {cell.name} ({ports});\n"
            f"  logic enable;\n"
            f"  always_latch if (!{pins['clock']}) enable = {enable};\n"
            f"  assign {pins['out']} = {pins['clock']} & enable;\n"
            f"endmodule\n")


def write_models(netlist, cells, models, out, extra):
    modelled = set()
    for path in [models, *extra]:
        modelled |= module_names(path)
    unconnected = {master for master, _ in netlist.instances.values()}
    for master, pins in netlist.instances.values():
        if pins:
            unconnected.discard(master)
    written = []
    for master in sorted(netlist.masters() - modelled):
        cell = cells.get(master)
        if cell is not None and cell.gate:
            written.append(gate_model(cell))
        elif master in unconnected:
            written.append(f"module {master};\nendmodule\n")
        else:
            raise Unreadable(f"no model for {master}")
    path = os.path.join(out, "own_models.sv")
    with open(path, "w") as handle:
        handle.write("\n".join(written))
    return path


def write_bench(netlist, out, width, clocks, enable, scan_in, scan_out, cycles):
    ties = []
    buses = {}
    for port in netlist.inputs:
        name, bit = re.fullmatch(r"(.+?)(?:\[(\d+)\])?", port).groups()
        buses[name] = max(buses.get(name, 0), int(bit) + 1 if bit else 1)
    for name, bits in sorted(buses.items()):
        if name in clocks:
            ties.append(f"    .{name}(shift_clock)")
        elif name == enable:
            ties.append(f"    .{name}(1'b1)")
        elif name == scan_in:
            ties.append(f"    .{name}(scan_in)")
        else:
            ties.append(f"    .{name}({bits}'d0)")
    ties.append(f"    .{scan_out}(scan_out)")
    pattern = os.path.abspath(os.path.join(out, "pattern.hex"))
    connections = ",\n".join(ties)
    bench = f"""`timescale 1ns/1ps
module scan_shift_tb;
  logic shift_clock = 1'b0;
  logic [{width - 1}:0] scan_in = '0;
  wire [{width - 1}:0] scan_out;
  logic [{width - 1}:0] pattern [0:{cycles - 1}];

  {netlist.top} dut (
{connections}
  );

  initial begin
    $readmemh("{pattern}", pattern);
    #{SHIFT_NS};
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      scan_in = pattern[cycle];
      #{SHIFT_NS // 2} shift_clock = 1'b1;
      #{SHIFT_NS // 2} shift_clock = 1'b0;
      $display("SHIFT %0d %b", cycle + 1, scan_out);
    end
    $finish;
  end
endmodule
"""
    path = os.path.join(out, "scan_shift_tb.sv")
    with open(path, "w") as handle:
        handle.write(bench)
    return path, pattern


def judge(chain, length, inverted, sent, seen, cycles):
    expected = [bit ^ inverted for bit in sent]
    wrong = [cycle for cycle in range(length, cycles + 1) if seen[cycle] != expected[cycle - length]]
    if not wrong:
        return None
    unknown = sum(seen[cycle] is None for cycle in range(length, cycles + 1))
    for delay in range(cycles - CHECKED_BITS // 2 + 1):
        for flip in (0, 1):
            if all(seen[cycle] == sent[cycle - delay] ^ flip for cycle in range(delay, cycles + 1)):
                return (f"chain {chain}: the pattern comes out after {delay} cycles{', inverted' if flip else ''}, "
                        f"the netlist gives {length}{', inverted' if inverted else ''}")
    return (f"chain {chain}: {len(wrong)} of {cycles + 1 - length} bits differ from the pattern, "
            f"{unknown} unknown, the first in cycle {wrong[0]}")


def main():
    parser = argparse.ArgumentParser(description="Shifts a pattern through every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--models", nargs="*", default=[], help="models of the macros")
    parser.add_argument("--make-models", required=True, help="command that writes cell models: OUT LIBERTY...")
    parser.add_argument("--simulate", required=True, help="command that runs a bench: TOP FILE_LIST")
    parser.add_argument("--out", required=True)
    parser.add_argument("--clocks", nargs="+", default=["clk", "axi_clk"])
    parser.add_argument("--enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # chains from the netlist
    netlist = Netlist(args.netlist)
    cells = read_liberty(args.liberty, netlist.masters())
    width = sum(1 for port in netlist.inputs if re.fullmatch(rf"{re.escape(args.scan_in)}\[\d+\]", port))
    if width == 0:
        raise Unreadable(f"{args.netlist} has no {args.scan_in} port")
    finder = Chains(netlist, cells)
    chains = []
    faults = []
    for chain in range(width):
        try:
            flops, inverted = finder.trace(f"{args.scan_in}[{chain}]", f"{args.scan_out}[{chain}]")
            clock = finder.clock_of(flops[0]) if flops else None
            chains.append((chain, flops, inverted, clock))
        except Fault as fault:
            faults.append(f"chain {chain}: {fault}")
            chains.append((chain, None, None, None))
    scan_flops = {inst for inst, (master, _) in netlist.instances.items()
                  if master in cells and cells[master].scan_output()}
    off_chain = scan_flops - {flop for _, flops, _, _ in chains if flops for flop in flops}
    if off_chain:
        faults.append(f"{len(off_chain)} scan flops are on no chain, such as {sorted(off_chain)[0]}")

    # models, bench and pattern
    longest = max((len(flops) for _, flops, _, _ in chains if flops), default=0)
    cycles = longest + CHECKED_BITS
    models = os.path.join(args.out, "cells.v")
    result = subprocess.run([*shlex.split(args.make_models), models, *args.liberty], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(models):
        raise Unreadable(f"cell models were not written: {result.stderr.strip()[-400:]}")
    own = write_models(netlist, cells, models, args.out, args.models)
    bench, pattern = write_bench(netlist, args.out, width, args.clocks, args.enable, args.scan_in, args.scan_out, cycles)
    draw = random.Random(args.seed)
    sent = [[draw.getrandbits(1) for _ in range(cycles)] for _ in range(width)]
    with open(pattern, "w") as handle:
        for cycle in range(cycles):
            word = sum(sent[chain][cycle] << chain for chain in range(width))
            handle.write(f"{word:0{(width + 3) // 4}x}\n")
    files = os.path.join(args.out, "files.f")
    with open(files, "w") as handle:
        for path in [models, own, *args.models, args.netlist, bench]:
            handle.write(os.path.abspath(path) + "\n")

    # simulation
    log = os.path.join(args.out, "simulation.log")
    try:
        with open(log, "w") as handle:
            result = subprocess.run([*shlex.split(args.simulate), "scan_shift_tb", files], stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise Unreadable(f"the simulation ran past {args.timeout} s, see {log}")
    seen = [[None] * (cycles + 1) for _ in range(width)]
    count = 0
    with open(log) as handle:
        for line in handle:
            match = re.fullmatch(r"SHIFT (\d+) ([01xzXZ]+)\s*", line)
            if not match:
                continue
            cycle, bits = int(match.group(1)), match.group(2)
            if len(bits) != width or not 1 <= cycle <= cycles:
                raise Unreadable(f"unparsed line in {log}: {line.strip()}")
            for chain in range(width):
                bit = bits[width - 1 - chain]
                seen[chain][cycle] = int(bit) if bit in "01" else None
            count += 1
    if result.returncode != 0 or count != cycles:
        raise Unreadable(f"the simulation stopped after {count} of {cycles} cycles (exit {result.returncode}), see {log}")

    # report
    print(f"scan shift of {args.netlist}: {width} chains, {cycles} cycles of {SHIFT_NS} ns, "
          f"{args.enable} high, {' and '.join(args.clocks)} on the shift clock")
    print(f"{'chain':>5}  {'clock':<9} {'flops':>6}  {'inverts':<7}  result")
    for chain, flops, inverted, clock in chains:
        if flops is None:
            print(f"{chain:>5}  {'-':<9} {'-':>6}  {'-':<7}  not traced")
            continue
        fault = judge(chain, len(flops), int(inverted), sent[chain], seen[chain], cycles)
        if fault:
            faults.append(fault)
        print(f"{chain:>5}  {clock or '-':<9} {len(flops):>6}  {'yes' if inverted else 'no':<7}  "
              f"{'shifted out after ' + str(len(flops)) + ' cycles' if not fault else 'wrong'}")
    total = sum(len(flops) for _, flops, _, _ in chains if flops)
    for fault in faults:
        print(f"FAIL scan_shift: {fault}")
    if faults:
        return 1
    print(f"PASS scan_shift: {width} chains, {total} flops, each pattern seen on its scan_out after exactly the chain length")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Unreadable, OSError) as error:
        print(f"FAIL scan_shift: cannot run: {error}")
        sys.exit(2)
