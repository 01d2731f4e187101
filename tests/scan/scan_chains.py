#!/usr/bin/env python3
import argparse
import json
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

CHAINS = 16
DOMAIN_ROOTS = {
    "\\u_occ_link.u_clock_mux.u_mux": "link",
    "\\u_occ_core.u_clock_mux.u_mux": "core",
    "\\u_ring_clock_mux.u_mux": "ring",
}
MACROS = ("fakeregfile_128x64", "fakeregfile_64x64")
SEQUENTIAL_MODELS = {"SDFH": "scan_model_sdfh", "ICG": "scan_model_icg", "DFFASRHQN": "scan_model_dffasrh"}
FLAVOR = re.compile(r"^(\w+_ASAP7_75t)_(L|SL|R)$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def is_scan_flop(master):
    return master.startswith("SDF")


def is_buffer(master):
    return master.startswith(("BUF", "HB"))


def is_inverter(master):
    return master.startswith(("INV", "CKINV"))


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.instances = {}
        self.connections = defaultdict(list)
        self.aliases = defaultdict(list)
        self.parse(TOKEN.findall(Path(path).read_text()))

    def parse(self, tokens):
        def net_at(index):
            name = tokens[index]
            if tokens[index + 1] == "[" and tokens[index + 3] == "]":
                return f"{name}[{tokens[index + 2]}]", index + 4
            return name, index + 1

        position = tokens.index(";", tokens.index("module")) + 1
        while tokens[position] != "endmodule":
            word = tokens[position]
            end = tokens.index(";", position)
            if word in ("input", "output", "inout"):
                index = position + 1
                bits = None
                if tokens[index] == "[":
                    first, last = int(tokens[index + 1]), int(tokens[index + 3])
                    bits = range(min(first, last), max(first, last) + 1)
                    index += 5
                for name in tokens[index:end:2]:
                    for port in [f"{name}[{bit}]" for bit in bits] if bits else [name]:
                        self.ports[port] = word
            elif word == "assign":
                target, index = net_at(position + 1)
                source, _ = net_at(index + 1)
                self.aliases[source].append(target)
            elif word != "wire":
                master, name = tokens[position], tokens[position + 1]
                pins = {}
                index = position + 3
                while tokens[index] == ".":
                    pin = tokens[index + 1]
                    index += 3
                    start = index
                    while tokens[index] != ")":
                        index += 1
                    if index > start and tokens[start] != "{":
                        net, _ = net_at(start)
                        pins[pin] = net
                        self.connections[net].append((name, pin))
                    index += 1
                    if tokens[index] == ",":
                        index += 1
                self.instances[name] = (master, pins)
            position = end + 1


# port order and outputs of every kit model
def kit_models(kit_dir):
    models = {}
    for path in sorted(Path(kit_dir).glob("*.v")):
        text = path.read_text()
        for match in re.finditer(r"^module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^endmodule", text, re.M | re.S):
            order = [port.strip() for port in (match.group(2) or "").split(",") if port.strip()]
            outputs = set()
            for declaration in re.finditer(r"^\s*output\s+([^;]+);", match.group(3), re.M):
                declared = re.sub(r"\b(reg|wire)\b|\[[^]]*\]", "", declaration.group(1))
                outputs.update(port.strip() for port in declared.split(","))
            models.setdefault(match.group(1), (order, outputs, "_SEQ_" in path.name))
    return models


# The kit models RVT cells only, and the other flavours have the same function.
def write_cells(netlist, models, path):
    lines = []
    missing = []
    for master in sorted({master for master, _ in netlist.instances.values()}):
        if master in MACROS:
            continue
        match = FLAVOR.match(master)
        kit_name = match.group(1) + "_R" if match else None
        if kit_name not in models:
            missing.append(master)
            continue
        order, outputs, sequential = models[kit_name]
        target = kit_name
        if sequential and not master.startswith("DFFHQN"):
            target = next((model for prefix, model in SEQUENTIAL_MODELS.items() if master.startswith(prefix)), None)
            if target is None:
                missing.append(master)
                continue
        if target == master:
            continue
        lines.append(f"module {master} ({', '.join(order)});")
        lines.extend(f"  {'output' if port in outputs else 'input'} {port};" for port in order)
        connections = ", ".join(f".{port}({port})" for port in order)
        lines.append(f"  {target} u_cell ({connections});")
        lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")
    return missing


class Tracer:
    def __init__(self, netlist, models):
        self.netlist = netlist
        self.drivers = defaultdict(list)
        for name, (master, pins) in netlist.instances.items():
            match = FLAVOR.match(master)
            outputs = models.get(match.group(1) + "_R", ((), (), False))[1] if match else ()
            for pin, net in pins.items():
                if pin in outputs:
                    self.drivers[net].append((name, pin))
        for source, targets in netlist.aliases.items():
            for target in targets:
                self.drivers[target].append((None, source))
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.drivers[port].append((None, port))
        self.clock_domains = {}

    def domain(self, flop):
        clock = self.netlist.instances[flop][1].get("CLK")
        if clock not in self.clock_domains:
            self.clock_domains[clock] = self.clock_source(clock)
        return self.clock_domains[clock]

    # back through buffers, inverters and clock gates to a controller or the ring multiplexer
    def clock_source(self, net):
        for _ in range(64):
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return "?"
            name, pin = drivers[0]
            if name is None:
                if pin == net:
                    return "port " + pin
                net = pin
                continue
            if name in DOMAIN_ROOTS:
                return DOMAIN_ROOTS[name]
            master, pins = self.netlist.instances[name]
            if master.startswith("ICG"):
                net = pins.get("CLK")
            elif is_buffer(master) or is_inverter(master):
                net = pins.get("A")
            else:
                return "?"
        return "?"

    # scan inputs and scan_out ports that a net reaches through buffers and inverters
    def endpoints(self, net):
        found = []
        shorted = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if len(self.drivers.get(net, [])) > 1:
                shorted.append(net)
            if net.startswith("scan_out[") and self.netlist.ports.get(net) == "output":
                found.append((None, int(net[9:-1]), parity))
            for target in self.netlist.aliases.get(net, ()):
                pending.append((target, parity))
            for name, pin in self.netlist.connections.get(net, ()):
                master, pins = self.netlist.instances[name]
                if is_scan_flop(master) and pin == "SI":
                    found.append((name, None, parity))
                elif pin == "A" and (is_buffer(master) or is_inverter(master)) and "Y" in pins:
                    pending.append((pins["Y"], parity ^ is_inverter(master)))
        return found, shorted

    # A net with two drivers is noted and the trace goes on, so that the shift is still compared.
    def trace(self, chain):
        flops = []
        inversions = 0
        problems = []
        net = f"scan_in[{chain}]"
        if self.netlist.ports.get(net) != "input":
            return flops, inversions, [f"no port {net}"], False
        while True:
            found, shorted = self.endpoints(net)
            where = f"after {flops[-1]}" if flops else "at scan_in"
            problems += [f"{net} has {len(self.drivers[net])} drivers" for net in shorted]
            if not found:
                return flops, inversions, problems + [f"open {where}"], False
            if len(found) > 1:
                return flops, inversions, problems + [f"fork {where}"], False
            flop, port, parity = found[0]
            inversions += parity
            if flop is None:
                if port != chain:
                    return flops, inversions, problems + [f"ends at scan_out[{port}]"], False
                if not flops:
                    return flops, inversions, problems + ["no flops"], False
                return flops, inversions, problems, True
            if flop in flops:
                return flops, inversions, problems + [f"loop at {flop}"], False
            flops.append(flop)
            inversions += 1
            net = self.netlist.instances[flop][1].get("QN")
            if net is None:
                return flops, inversions, problems + [f"open at {flop}"], False


# walking one, walking zero, then random bits, with scan_in[k] in bit k
def stimulus(cycles):
    generator = random.Random(16)
    rows = []
    for cycle in range(cycles):
        word = 0
        for chain in range(CHAINS):
            if cycle < CHAINS:
                bit = int(cycle == chain)
            elif cycle < 2 * CHAINS:
                bit = int(cycle - CHAINS != chain)
            else:
                bit = generator.getrandbits(1)
            word |= bit << chain
        rows.append(word)
    return rows


def prepare(arguments):
    out = Path(arguments.out)
    netlist = Netlist(arguments.netlist)
    models = kit_models(arguments.kit)
    missing = write_cells(netlist, models, out / "cells.v")
    if missing:
        print(f"scan_shift: no simulation model for {' '.join(missing)}")
        return 1

    tracer = Tracer(netlist, models)
    chains = []
    for chain in range(CHAINS):
        flops, inversions, problems, complete = tracer.trace(chain)
        chains.append({
            "chain": chain,
            "length": len(flops),
            "inversions": inversions,
            "domains": sorted({tracer.domain(flop) for flop in flops}),
            "problems": problems,
            "complete": complete,
            "flops": flops,
        })

    chained = {flop for chain in chains for flop in chain["flops"]}
    unchained = sorted(name for name, (master, _) in netlist.instances.items()
                       if is_scan_flop(master) and name not in chained)

    # Each chain compares at least twice its length of pattern after its first bit comes out.
    longest = max([chain["length"] for chain in chains] + [CHAINS])
    cycles = 3 * longest + 2 * CHAINS
    rows = stimulus(cycles)
    (out / "stimulus.txt").write_text("".join(f"{row:016b}\n" for row in rows))
    summary = {
        "cycles": cycles,
        "scan_flops": len(chained) + len(unchained),
        "unchained": unchained,
        "chains": chains,
    }
    (out / "chains.json").write_text(json.dumps(summary, indent=1))
    return 0


def compare(arguments):
    out = Path(arguments.out)
    summary = json.loads((out / "chains.json").read_text())
    sent = (out / "stimulus.txt").read_text().split()
    seen = (out / "observed.txt").read_text().split()
    failures = 0
    if len(seen) != len(sent):
        print(f"scan_shift: {len(seen)} of {len(sent)} cycles observed")
        failures += 1

    print(f"{'chain':>5}  {'domain':<10} {'length':>6}  {'inversions':>10}  result")
    for chain in summary["chains"]:
        column = CHAINS - 1 - chain["chain"]
        length = chain["length"]
        domain = "+".join(chain["domains"]) or "-"
        problems = list(chain["problems"])
        if len(chain["domains"]) > 1 or domain not in ("link", "core", "ring", "-"):
            problems.append("clocked from " + domain)
        compared = len(seen) - length
        shift = ""
        if chain["complete"] and compared < 2 * length:
            problems.append(f"only {compared} bits compared")
        elif chain["complete"]:
            invert = chain["inversions"] % 2
            misses = [cycle for cycle in range(length, len(seen))
                      if seen[cycle][column] != str(int(sent[cycle - length][column]) ^ invert)]
            if misses:
                problems.append(f"{len(misses)} of {compared} bits wrong, first in cycle {misses[0]}")
            else:
                shift = f"{compared} bits match"
        if problems:
            failures += 1
            result = "FAIL " + ", ".join(problems + ([shift] if shift else []))
        else:
            result = "pass, " + shift
        print(f"{chain['chain']:>5}  {domain:<10} {length:>6}  {chain['inversions']:>10}  {result}")

    chained = sum(chain["length"] for chain in summary["chains"])
    print(f"scan flops {summary['scan_flops']}, on chains {chained}, shift cycles {len(sent)}")
    unchained = summary["unchained"]
    if unchained:
        print(f"FAIL {len(unchained)} scan flops on no chain: {' '.join(unchained[:8])}")
        failures += 1
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("prepare")
    step.add_argument("netlist")
    step.add_argument("kit")
    step.add_argument("out")
    step = commands.add_parser("compare")
    step.add_argument("out")
    arguments = parser.parse_args()
    return prepare(arguments) if arguments.command == "prepare" else compare(arguments)


if __name__ == "__main__":
    sys.exit(main())
