#!/usr/bin/env python3
# A controller is the fan-in cone of its clock multiplexer's output, followed back through every cell to the
# block's ports. It can be simulated on its own only when the cone ends at the testbench's five ports, so any
# other port or an undriven net stops the cut.

import re
import sys
from pathlib import Path

CONTROLLERS = {
    "link": ("clk_link", "u_occ_link.u_clock_mux.u_mux"),
    "core": ("clk_core", "u_occ_core.u_clock_mux.u_mux"),
}
TESTBENCH_PORTS = ("scan_clk", "test_mode", "scan_en", "test_trigger")
KIT_FILES = ("SEQ", "AO", "OA", "INVBUF", "SIMPLE")
FLAVOR = re.compile(r"_ASAP7_75t_(L|R|SL)$")


class CutError(Exception):
    pass


def kit_files(kit):
    found = []
    for group in KIT_FILES:
        matches = sorted(Path(kit).glob(f"asap7sc7p5t_{group}_RVT_*.v"))
        if not matches:
            raise CutError(f"no {group} cell models in {kit}")
        found.append(matches[0])
    return found


def read_kit(kit):
    modules = {}
    directions = {}
    primitives = []
    for path in kit_files(kit):
        text = path.read_text()
        for block in re.findall(r"^primitive\b.*?^endprimitive\b", text, re.M | re.S):
            if block not in primitives:
                primitives.append(block)
        for block in re.findall(r"^module\b.*?^endmodule\b", text, re.M | re.S):
            name = re.match(r"module\s+(\w+)", block).group(1)
            modules[name] = block
            pins = {}
            for kind, names in re.findall(r"^\s*(input|output)\s+([^;]+);", block, re.M):
                for pin in names.split(","):
                    pins[pin.strip()] = kind
            directions[name] = pins
    return modules, directions, primitives


def kit_name(master):
    return FLAVOR.sub("_ASAP7_75t_R", master)


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_netlist(path):
    text = Path(path).read_text()
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    inputs = set()
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword in ("input", "output", "inout", "wire"):
            if keyword == "input":
                bus = re.match(r"input\s*\[(\d+):(\d+)\]\s*(.*)$", statement, re.S)
                names = [net_name(name) for name in (bus.group(3) if bus else statement[5:]).split(",")]
                if bus:
                    low, high = sorted(int(bit) for bit in bus.group(1, 2))
                    names = [f"{name}[{bit}]" for name in names for bit in range(low, high + 1)]
                inputs.update(names)
            continue
        found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not found:
            raise CutError(f"unparsed netlist statement: {statement[:80]}")
        master, name, connections = found.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", connections):
            if net.strip():
                pins[pin] = net_name(net)
        instances[net_name(name)] = (master, pins)
    return inputs, instances


def cut(name, clock_port, mux, inputs, instances, directions):
    drivers = {}
    for instance, (master, pins) in instances.items():
        kinds = directions.get(kit_name(master), {})
        for pin, net in pins.items():
            if kinds.get(pin) == "output":
                drivers[net] = (instance, pin)
    if mux not in instances:
        raise CutError(f"{name}: no instance {mux} in the netlist")

    allowed = {clock_port: "func_clk", **{port: port for port in TESTBENCH_PORTS}}
    cone = [mux]
    ports = set()
    for instance in cone:
        master, pins = instances[instance]
        kinds = directions.get(kit_name(master))
        if kinds is None:
            raise CutError(f"{name}: {instance} is a {master}, which has no kit model")
        for pin, net in pins.items():
            if kinds.get(pin) != "input":
                continue
            if net in inputs:
                if net not in allowed:
                    raise CutError(f"{name}: the cone reaches port {net} through {instance}/{pin}, "
                                   "so the controller cannot be simulated on its own")
                ports.add(net)
            elif net in drivers:
                if drivers[net][0] not in cone:
                    cone.append(drivers[net][0])
            else:
                raise CutError(f"{name}: net {net} at {instance}/{pin} has no driver")
    if clock_port not in ports:
        raise CutError(f"{name}: the cone does not reach {clock_port}")
    return cone, allowed


def identifier(name):
    return re.sub(r"\W", "_", name)


def write_module(path, cone, allowed, instances, directions, output_net):
    names = {instance: f"cell_{index}_{identifier(instance)}" for index, instance in enumerate(cone)}
    nets = {}
    for instance in cone:
        for net in instances[instance][1].values():
            if net in allowed:
                nets[net] = allowed[net]
            elif net == output_net:
                nets[net] = "clk_out"
            elif net not in nets:
                nets[net] = f"n{len(nets)}"
    lines = ["module rbc_occ (func_clk, scan_clk, test_mode, scan_en, test_trigger, clk_out);",
             "  input func_clk, scan_clk, test_mode, scan_en, test_trigger;",
             "  output clk_out;"]
    internal = sorted(set(nets.values()) - set(allowed.values()) - {"clk_out"}, key=lambda net: int(net[1:]))
    if internal:
        lines.append(f"  wire {', '.join(internal)};")
    for instance in cone:
        master, pins = instances[instance]
        kinds = directions[kit_name(master)]
        unknown = set(pins) - set(kinds)
        if unknown:
            raise CutError(f"{instance} has pins {' '.join(sorted(unknown))} that its kit model lacks")
        connections = ", ".join(f".{pin}({nets[net]})" for pin, net in pins.items())
        lines.append(f"  {master} {names[instance]} ({connections});")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")
    return names


def write_models(path, masters, modules, primitives):
    # Every model gets a 1 ps precision, because the kit's 10 ps would round the annotated delays.
    parts = ["`timescale 1ns/1ps"] + primitives
    for master in sorted(masters):
        block = modules[kit_name(master)].replace(kit_name(master), master)
        parts.append(f"`timescale 1ns/1ps\n`celldefine\n{block}\n`endcelldefine")
    Path(path).write_text("\n\n".join(parts) + "\n")


def plain(sdf_name):
    return sdf_name.replace("\\", "")


UNITS_NS = {"1ps": 0.001, "10ps": 0.01, "100ps": 0.1, "1ns": 1.0}


# iverilog takes SDF values in the cell's own time unit whatever the file's TIMESCALE says, so every value is
# rewritten in ns to match the models' 1ns unit.
def in_ns(text, scale):
    def triple(found):
        values = [f"{float(value) * scale:.6f}" if value else "" for value in found.group(1).split(":")]
        return "(" + ":".join(values) + ")"
    return re.sub(r"\(([-\d.:]+)\)", triple, text)


def cut_sdf(source, names, allowed):
    arcs = {}
    wires = []
    instance = None
    skip_next = False
    scale = None
    with open(source) as sdf:
        for line in sdf:
            text = in_ns(line.strip(), scale) if scale else line.strip()
            if skip_next:
                skip_next = False
                continue
            if text.startswith("(TIMESCALE"):
                unit = text[len("(TIMESCALE"):-1].replace(" ", "")
                if unit not in UNITS_NS:
                    raise CutError(f"unknown SDF time scale {unit} in {source}")
                scale = UNITS_NS[unit]
            elif text.startswith("(INSTANCE"):
                instance = plain(text[len("(INSTANCE"):-1].strip())
            elif text.startswith("(COND"):
                # iverilog reads no COND, and the unconditional arc beside each one carries the worst case.
                skip_next = not text.endswith(")))")
            elif text.startswith("(IOPATH") and instance in names:
                arcs.setdefault(instance, []).append(text)
            elif text.startswith("(INTERCONNECT") and instance == "":
                fields = text.split()
                start, load = plain(fields[1]), plain(fields[2]).rsplit("/", 1)
                if len(load) != 2 or load[0] not in names:
                    continue
                driver = start.rsplit("/", 1)
                if len(driver) == 2 and driver[0] in names:
                    start = f"{names[driver[0]]}/{driver[1]}"
                elif start in allowed:
                    start = allowed[start]
                else:
                    continue
                wires.append(f"(INTERCONNECT {start} {names[load[0]]}/{load[1]} {' '.join(fields[3:])}")
    if scale is None:
        raise CutError(f"no TIMESCALE in {source}")
    return arcs, wires


def write_sdf(path, arcs, wires, names, instances):
    lines = ['(DELAYFILE', ' (SDFVERSION "3.0")', ' (DESIGN "rbc_occ")', ' (DIVIDER /)', ' (TIMESCALE 1ns)',
             ' (CELL', '  (CELLTYPE "rbc_occ")', '  (INSTANCE)', '  (DELAY', '   (ABSOLUTE']
    lines += [f"    {wire}" for wire in wires] + ['   )', '  )', ' )']
    for instance, paths in arcs.items():
        lines += [' (CELL', f'  (CELLTYPE "{instances[instance][0]}")', f'  (INSTANCE {names[instance]})',
                  '  (DELAY', '   (ABSOLUTE'] + [f"    {path}" for path in paths] + ['   )', '  )', ' )']
    lines.append(")")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    if len(sys.argv) < 4 or not all("=" in argument for argument in sys.argv[4:]):
        print("FAIL usage: controller_netlist.py NETLIST KIT_MODEL_DIR OUT_DIR [CORNER=SDF ...]")
        return 1
    netlist, kit, out = sys.argv[1:4]
    corners = dict(argument.split("=", 1) for argument in sys.argv[4:])
    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        modules, directions, primitives = read_kit(kit)
        inputs, instances = read_netlist(netlist)
        masters = set()
        for name, (clock_port, mux) in CONTROLLERS.items():
            cone, allowed = cut(name, clock_port, mux, inputs, instances, directions)
            output_net = instances[mux][1]["Y"]
            names = write_module(out / f"occ_{name}.v", cone, allowed, instances, directions, output_net)
            masters.update(instances[instance][0] for instance in cone)
            own = [instance for instance in cone if instance.startswith(mux.split(".")[0] + ".")]
            print(f"controller {name}: {len(cone)} cells from {mux.split('.')[0]} and the flow, "
                  f"fed by ports {' '.join(sorted(set(allowed) & set(inputs)))}")
            with open(out / f"occ_{name}_cells.txt", "w") as listing:
                for instance in cone:
                    origin = "controller" if instance in own else "flow or shared logic"
                    listing.write(f"{names[instance]} {instances[instance][0]} {instance} ({origin})\n")
            for corner, sdf in corners.items():
                arcs, wires = cut_sdf(sdf, names, allowed)
                # tie cells have no arcs
                missing = [instance for instance in cone
                           if instance not in arcs and not instances[instance][0].startswith("TIE")]
                if missing:
                    raise CutError(f"{name}: no delays for {' '.join(missing)} in {sdf}")
                write_sdf(out / f"occ_{name}_{corner}.sdf", arcs, wires, names, instances)
                print(f"controller {name} {corner}: {sum(map(len, arcs.values()))} cell arcs on {len(arcs)} "
                      f"cells and {len(wires)} wires from {sdf}")
        write_models(out / "occ_cells.v", masters, modules, primitives)
    except (CutError, OSError, KeyError, ValueError) as error:
        print(f"FAIL controller netlist: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
