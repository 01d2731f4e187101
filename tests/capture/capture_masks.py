#!/usr/bin/env python3
import argparse
import json
import random
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scan"))
from scan_chains import CHAINS, DOMAIN_ROOTS, MACROS, TOKEN, Netlist, Tracer, kit_models, is_buffer, is_inverter, is_scan_flop  # noqa: E402

FAST = ("link", "core")
OTHER = {"link": "core", "core": "link"}
RAW_CLOCKS = {"port clk_link": "link", "port clk_core": "core", "port clk_ring": "ring"}
READ_PINS = ("ren_in", "raddr_in")
WRITE_PINS = ("wen_in", "waddr_in", "wdata_in", "wmask_in")
ORDERS = ("link_first", "core_first", "interleaved")
EXPECTED_PULSES = {
    "link_first": ["link", "link", "core", "core"],
    "core_first": ["core", "core", "link", "link"],
    "interleaved": ["link", "core", "link", "core"],
}
PORT_WIDTHS = (("cpl_valid", 1), ("cpl_header", 40), ("cpl_data", 256), ("req_valid", 1), ("req_data", 64),
               ("ring_in_valid", 1), ("ring_in_data", 48))
SEED = 2024
WEIGHTS = (0.5, 0.9, 0.1, 0.97, 0.03, 0.75, 0.25, 0.8, 0.6, 0.85, 0.2, 0.95, 0.05, 0.7, 0.3, 0.5)
MASK_LINE = re.compile(r"^(\d+)\s+(\d+)\s+(\S+)\s+(link|core)\s+(cross|feeds): (\S.*)$")


class Problem(Exception):
    pass


def plain(name):
    return name[1:] if name.startswith("\\") else name


# bus pins of the macros, which the scan netlist reader skips
def macro_pins(path):
    text = Path(path).read_text()
    macros = {}
    pattern = re.compile(r"^\s*(%s)\s+(\\\S+|\w+)\s*\((.*?)\);" % "|".join(MACROS), re.M | re.S)
    for match in pattern.finditer(text):
        pins = {}
        for pin, body in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", match.group(3)):
            tokens = TOKEN.findall(body)
            nets = []
            index = 0
            while index < len(tokens):
                token = tokens[index]
                if token[0].isalpha() or token[0] in "\\_":
                    if index + 3 < len(tokens) and tokens[index + 1] == "[" and tokens[index + 3] == "]":
                        nets.append(f"{token}[{tokens[index + 2]}]")
                        index += 4
                        continue
                    nets.append(token)
                index += 1
            pins[pin] = nets
        macros[match.group(2)] = pins
    return macros


class Cones:
    def __init__(self, netlist, models):
        self.netlist = netlist
        self.tracer = Tracer(netlist, models)
        self.outputs = {}
        for name, (master, _) in netlist.instances.items():
            match = re.match(r"^(\w+_ASAP7_75t)_(L|SL|R)$", master)
            self.outputs[name] = models.get(match.group(1) + "_R", ((), set(), False))[1] if match else set()

    def domain_of_clock(self, net):
        source = self.tracer.clock_source(net)
        return RAW_CLOCKS.get(source, source)

    # clock gates between a flop and its domain root
    def clock_gates(self, net):
        found = []
        for _ in range(64):
            drivers = self.tracer.drivers.get(net, [])
            if len(drivers) != 1 or drivers[0][0] is None or drivers[0][0] in DOMAIN_ROOTS:
                break
            name = drivers[0][0]
            master, pins = self.netlist.instances[name]
            if master.startswith("ICG"):
                found.append(name)
                net = pins.get("CLK")
            elif is_buffer(master) or is_inverter(master):
                net = pins.get("A")
            else:
                break
        return found

    def combinational(self, name):
        master = self.netlist.instances[name][0]
        return not (is_scan_flop(master) or master.startswith(("DFF", "ICG")) or master in MACROS)

    # forward from the seed nets through combinational cells, first seed wins
    def spread(self, labels, seeds):
        pending = deque()
        for net, label in seeds:
            if net not in labels:
                labels[net] = label
                pending.append(net)
        while pending:
            net = pending.popleft()
            label = labels[net]
            targets = list(self.netlist.aliases.get(net, ()))
            for name, _ in self.netlist.connections.get(net, ()):
                if self.combinational(name):
                    pins = self.netlist.instances[name][1]
                    targets += [pins[output] for output in self.outputs[name] if output in pins]
            for target in targets:
                if target not in labels:
                    labels[target] = label
                    pending.append(target)


def trace_masks(netlist_path, kit, chains_path):
    netlist = Netlist(netlist_path)
    models = kit_models(kit)
    cones = Cones(netlist, models)
    summary = json.loads(Path(chains_path).read_text())
    broken = [str(chain["chain"]) for chain in summary["chains"] if not chain["complete"] or chain["problems"]]
    if broken or summary["unchained"]:
        raise Problem(f"chains {' '.join(broken) or 'complete'}, {len(summary['unchained'])} scan flops on no chain")

    macros = macro_pins(netlist_path)
    if len(macros) != sum(1 for master, _ in netlist.instances.values() if master in MACROS):
        raise Problem("macro pins not parsed")
    macro_domains = {}
    macro_inputs = defaultdict(list)
    for name, pins in macros.items():
        read = cones.domain_of_clock(pins["rclk"][0]) if pins.get("rclk") else "?"
        write = cones.domain_of_clock(pins["wclk"][0]) if pins.get("wclk") else "?"
        if read not in FAST or write not in FAST:
            raise Problem(f"macro {plain(name)} clocks {read}/{write}")
        if len(pins.get("rdata_out", ())) != 64 or not all(pins.get(pin) for pin in READ_PINS + WRITE_PINS):
            raise Problem(f"macro {plain(name)} ports not parsed")
        macro_domains[name] = (read, write)
        for pin in READ_PINS + WRITE_PINS:
            for net in pins.get(pin, ()):
                macro_inputs[net].append((name, pin))

    flops = {}
    registers = {}
    for name, (master, pins) in netlist.instances.items():
        if is_scan_flop(master) or master.startswith("DFF"):
            domain = cones.domain_of_clock(pins.get("CLK"))
            registers[name] = domain
            if is_scan_flop(master):
                flops[name] = domain
    unclocked = sorted(name for name, domain in flops.items() if domain not in ("link", "core", "ring"))
    if unclocked:
        raise Problem(f"{len(unclocked)} scan flops on no known clock, {unclocked[0]}")

    def capture_nets(flop):
        pins = netlist.instances[flop][1]
        nets = [(pins.get("D"), None)]
        for gate in cones.clock_gates(pins.get("CLK")):
            nets.append((netlist.instances[gate][1].get("ENA"), gate))
        return nets

    # other-domain dependence, seen from each fast domain
    cross = {}
    tainted = {}
    for domain in FAST:
        other = OTHER[domain]
        labels = {}
        seeds = []
        for name, register_domain in sorted(registers.items()):
            if register_domain == other:
                output = netlist.instances[name][1].get("QN")
                if output:
                    seeds.append((output, plain(name)))
        for name, (read, write) in sorted(macro_domains.items()):
            if read == other or write == other:
                if read == domain:
                    tainted[name] = f"written on clk_{write}"
                seeds += [(net, plain(name)) for net in macros[name]["rdata_out"]]

        # A register file read in this domain takes uncertain data once any of its port inputs does.
        while seeds:
            cones.spread(labels, seeds)
            seeds = []
            for net, entries in macro_inputs.items():
                if net not in labels:
                    continue
                for name, pin in entries:
                    if macro_domains[name][0] == domain and name not in tainted:
                        tainted[name] = f"{pin.replace('_in', '')} from {labels[net]}"
                        seeds += [(output, plain(name)) for output in macros[name]["rdata_out"]]

        for flop, flop_domain in flops.items():
            if flop_domain != domain:
                continue
            for net, gate in capture_nets(flop):
                if net in labels:
                    cross[flop] = labels[net] + (f" via {plain(gate)}" if gate else "")
                    break

    # one more stage in the flop's own domain
    labels = {}
    seeds = [(netlist.instances[flop][1].get("QN"), flop) for flop in sorted(cross)]
    cones.spread(labels, [(net, flop) for net, flop in seeds if net])
    feeds = {}
    for flop, domain in flops.items():
        if domain not in FAST or flop in cross:
            continue
        for net, gate in capture_nets(flop):
            if net in labels and flops[labels[net]] == domain:
                feeds[flop] = plain(labels[net]) + (f" via {plain(gate)}" if gate else "")
                break

    entries = []
    placed = set()
    for chain in summary["chains"]:
        length = chain["length"]
        for index, flop in enumerate(chain["flops"]):
            position = length - 1 - index
            placed.add(flop)
            if flop in cross:
                entries.append((chain["chain"], position, flop, flops[flop], "cross", cross[flop]))
            elif flop in feeds:
                entries.append((chain["chain"], position, flop, flops[flop], "feeds", feeds[flop]))
    missing = sorted((set(cross) | set(feeds)) - placed)
    if missing:
        raise Problem(f"{len(missing)} masked flops on no chain, {missing[0]}")
    entries.sort()
    return entries, tainted, flops


def masks(arguments):
    out = Path(arguments.out)
    entries, tainted, flops = trace_masks(arguments.netlist, arguments.kit, out / "chains.json")
    lines = [
        f"# generated by scripts/capture_masks.sh from {arguments.database}",
        "# position 0 is the flop next to scan_out, whose bit is on scan_out in unload cycle 0 before the first"
        " scan_clk edge, and position p is on scan_out after p edges",
        "# chain position instance domain reason",
    ]
    lines += [f"{chain} {position} {plain(flop)} {domain} {kind}: {reason}"
              for chain, position, flop, domain, kind, reason in entries]
    Path(arguments.list).write_text("\n".join(lines) + "\n")

    print("macros read with data of the other fast domain:")
    for name, why in sorted(tainted.items()):
        print(f"  {plain(name)}: {why}")
    print(f"{'domain':<8} {'scan flops':>10} {'cross':>7} {'feeds':>7} {'masked':>7}")
    for domain in FAST:
        total = sum(1 for value in flops.values() if value == domain)
        crossing = sum(1 for entry in entries if entry[3] == domain and entry[4] == "cross")
        feeding = sum(1 for entry in entries if entry[3] == domain and entry[4] == "feeds")
        print(f"{domain:<8} {total:>10} {crossing:>7} {feeding:>7} {crossing + feeding:>7}")
    print(f"mask list {arguments.list}: {len(entries)} bits")
    return 0


# inversions from scan_in up to the scan input of each flop
def load_parities(tracer, chain):
    parities = []
    net = f"scan_in[{chain['chain']}]"
    total = 0
    for flop in chain["flops"]:
        found, _ = tracer.endpoints(net)
        steps = [parity for name, _, parity in found if name == flop]
        if len(steps) != 1:
            raise Problem(f"chain {chain['chain']} not retraced at {flop}")
        total += steps[0]
        parities.append(total % 2)
        total += 1
        net = tracer.netlist.instances[flop][1]["QN"]
    return parities


# The loads are weighted random, each flop holding 1 with the pattern's weight. Loads near all
# ones or all zeros release the resets and make read and write addresses meet, which a
# plain random load seldom does.
def pattern(arguments):
    out = Path(arguments.out)
    summary = json.loads((out / "chains.json").read_text())
    netlist = Netlist(arguments.netlist)
    tracer = Tracer(netlist, kit_models(arguments.kit))
    longest = max(chain["length"] for chain in summary["chains"])
    parities = {chain["chain"]: load_parities(tracer, chain) for chain in summary["chains"]}
    generator = random.Random(SEED)
    weights = [WEIGHTS[index % len(WEIGHTS)] for index in range(arguments.patterns)]
    for index, weight in enumerate(weights):
        block = [0] * longest
        for chain in range(CHAINS):
            flops = parities.get(chain, [])
            for cycle in range(longest):
                stage = longest - 1 - cycle
                if stage < len(flops):
                    bit = int(generator.random() < weight) ^ flops[stage]
                else:
                    bit = generator.getrandbits(1)
                block[cycle] |= bit << chain
        (out / f"load_{index}.txt").write_text("".join(f"{row:016b}\n" for row in block))
    print(f"{arguments.patterns} loads, share of ones from {min(weights):.2f} to {max(weights):.2f}")

    # data ports, held through the capture
    ports = [f"{generator.getrandbits(width):0{(width + 3) // 4}x}" for _, width in PORT_WIDTHS]
    (out / "ports.txt").write_text("\n".join(ports) + "\n")

    # clock roots for the pulse monitor
    roots = []
    for root, domain in DOMAIN_ROOTS.items():
        net = netlist.instances.get(root, (None, {}))[1].get("Y")
        if net is None:
            raise Problem(f"no clock root {root}")
        reference = f"dut.{net} " if net.startswith("\\") else f"dut.{net}"
        roots.append(f"assign {domain}_root = {reference};")
    (out / "capture_roots.svh").write_text("\n".join(roots) + "\n")
    (out / "load_cycles.txt").write_text(f"{longest}\n")
    return 0


def read_masks(path):
    masked = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("#") or not line.strip():
            continue
        match = MASK_LINE.match(line)
        if not match:
            raise Problem(f"mask list line {number} not parsed: {line}")
        key = (int(match.group(1)), int(match.group(2)))
        if key in masked:
            raise Problem(f"mask list line {number} repeats chain {key[0]} position {key[1]}")
        masked[key] = match.group(3, 4, 5)
    return masked


def read_pulses(path):
    pulses = {"window": None, "link": [], "core": [], "ring": []}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[0] == "window":
            pulses["window"] = float(fields[1])
        elif len(fields) == 3 and fields[0] == "pulse" and fields[1] in pulses:
            pulses[fields[1]].append(float(fields[2]))
    return pulses


def compare(arguments):
    out = Path(arguments.out)
    summary = json.loads((out / "chains.json").read_text())
    cycles = int((out / "load_cycles.txt").read_text())
    count = arguments.patterns
    problems = []
    masked = read_masks(arguments.list)
    names = {(chain["chain"], chain["length"] - 1 - index): plain(flop)
             for chain in summary["chains"] for index, flop in enumerate(chain["flops"])}
    stray = [key for key, entry in masked.items() if names.get(key) != entry[0]]
    if stray:
        raise Problem(f"{len(stray)} listed bits name another flop than the chain holds, first {masked[stray[0]][0]}")

    # unloaded bits by chain and position, and the bits that a capture without effect would leave
    def column_bits(rows, flip):
        found = {}
        for chain in summary["chains"]:
            column = CHAINS - 1 - chain["chain"]
            start = cycles - chain["length"] if flip else 0
            parity = chain["inversions"] % 2 if flip else 0
            for position in range(chain["length"]):
                found[(chain["chain"], position)] = int(rows[start + position][column]) ^ parity
        return found

    pairs = ((0, 1), (0, 2), (1, 2))
    changed = dict.fromkeys(ORDERS, 0)
    differ_counts = dict.fromkeys(pairs, 0)
    bits_differ = set()
    rings = set()
    compared = 0
    for pattern in range(count):
        shifted = column_bits((out / f"load_{pattern}.txt").read_text().split(), True)
        compared += len(shifted)
        unloaded = {}
        for order in ORDERS:
            rows = (out / f"unload_{order}_{pattern}.txt").read_text().split()
            if len(rows) != cycles or any(len(row) != CHAINS or set(row) - set("01") for row in rows):
                problems.append(f"{order} pattern {pattern} unloaded {len(rows)} of {cycles} cycles or unknown bits")
                continue
            unloaded[order] = column_bits(rows, False)
            changed[order] += sum(1 for key, value in unloaded[order].items() if value != shifted[key])

            pulses = read_pulses(out / f"pulses_{order}_{pattern}.txt")
            window = pulses["window"]
            sequence = [domain for _, domain in sorted((time, domain) for domain in FAST for time in pulses[domain])]
            if window is None or sequence != EXPECTED_PULSES[order] or min(pulses["link"] + pulses["core"]) < window:
                problems.append(f"{order} pattern {pattern} pulses are {' '.join(sequence) or 'missing'}")
            if not pulses["ring"] or window is None or max(pulses["ring"]) > window:
                problems.append(f"{order} pattern {pattern} has no clk_ring pulses ahead of the window")
            rings.add((pattern, tuple(pulses["ring"])))
        if len(unloaded) < len(ORDERS):
            continue
        for first, second in pairs:
            pair = {key for key in shifted if unloaded[ORDERS[first]][key] != unloaded[ORDERS[second]][key]}
            differ_counts[(first, second)] += len(pair)
            bits_differ |= pair
    if problems:
        raise Problem("; ".join(problems[:4]))
    if len(rings) != count:
        raise Problem("clk_ring pulses not the same in every order")

    for order in ORDERS:
        print(f"{order:<12} fast pulses {' '.join(EXPECTED_PULSES[order])} in {count} captures")
    print(f"clk_ring pulses per capture: {len(min(rings)[1])}, the same in every order and ahead of the trigger")
    for order in ORDERS:
        print(f"{order:<12} {changed[order]} of {compared} unloaded bits changed by the capture")
        if changed[order] == 0:
            problems.append(f"no bit changed by the capture in {order}")
    for first, second in pairs:
        print(f"{ORDERS[first]} against {ORDERS[second]}: {differ_counts[(first, second)]} bits differ")

    if arguments.drop:
        listed = sorted(bits_differ & set(masked))
        if arguments.drop > len(listed):
            problems.append(f"CAPTURE_DROP={arguments.drop} but only {len(listed)} listed bits differ")
        else:
            key = listed[arguments.drop - 1]
            print(f"dropped from the list: chain {key[0]} position {key[1]} {masked.pop(key)[0]}")

    listed = bits_differ & set(masked)
    unlisted = sorted(bits_differ - set(masked))
    print(f"bits that differ between orders in {count} patterns: {len(bits_differ)}, "
          f"listed {len(listed)}, not listed {len(unlisted)}")
    print(f"listed bits {len(masked)}, of which differ {len(listed)}")
    for domain in FAST:
        for kind in ("cross", "feeds"):
            total = sum(1 for entry in masked.values() if entry[1:] == (domain, kind))
            seen = sum(1 for key in listed if masked[key][1:] == (domain, kind))
            print(f"  {domain} {kind}: {seen} of {total} listed bits differ")
    for key in unlisted[:20]:
        print(f"  not listed: chain {key[0]} position {key[1]} {names[key]}")
    if unlisted:
        problems.append(f"{len(unlisted)} of {len(bits_differ)} differing bits not on the list")
    if not listed:
        problems.append("no listed bit differs")
    if problems:
        raise Problem("; ".join(problems))
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("masks")
    step.add_argument("netlist")
    step.add_argument("kit")
    step.add_argument("out")
    step.add_argument("list")
    step.add_argument("database")
    step = commands.add_parser("pattern")
    step.add_argument("netlist")
    step.add_argument("kit")
    step.add_argument("out")
    step.add_argument("patterns", type=int)
    step = commands.add_parser("compare")
    step.add_argument("out")
    step.add_argument("list")
    step.add_argument("patterns", type=int)
    step.add_argument("--drop", type=int, default=0)
    arguments = parser.parse_args()
    try:
        return {"masks": masks, "pattern": pattern, "compare": compare}[arguments.command](arguments)
    except Problem as error:
        print(f"{arguments.command}: FAIL ({error})")
    except OSError as error:
        print(f"{arguments.command}: FAIL ({error})")
    except (ValueError, KeyError, IndexError) as error:
        print(f"{arguments.command}: FAIL ({error!r})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
