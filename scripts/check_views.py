#!/usr/bin/env python3
import hashlib
import re
import sys
from pathlib import Path

TOP = "rbc"

# offsets are written to 1 nm, and the database unit is 1 nm
OFFSET_TOLERANCE = 0.0005

MODES = ("func", "shift", "capture")
CORNERS = ("SS", "TT", "FF")
PORT_DELAY = re.compile(r"^set_(input|output)_delay\b")


class ViewError(Exception):
    pass


def read_lef(path):
    pins = {}
    origin = (0.0, 0.0)
    pin = None
    layer = None
    section = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.replace(";", " ;").split()
        if not words:
            continue
        where = f"{path}:{number}"
        if section == "obs":
            if words == ["END"]:
                section = None
            continue
        if section == "port":
            if words == ["END"]:
                section = "pin"
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                values = words[3:7] if words[1] == "MASK" else words[1:5]
                try:
                    rect = tuple(float(value) for value in values)
                except ValueError:
                    raise ViewError(f"unparsed RECT at {where}: {line.strip()}")
                if len(rect) != 4 or layer is None:
                    raise ViewError(f"unparsed RECT at {where}: {line.strip()}")
                pins[pin].append((layer, rect))
            else:
                raise ViewError(f"unparsed port geometry at {where}: {line.strip()}")
            continue
        if section == "pin":
            if words[0] == "PORT":
                section = "port"
                layer = None
            elif words[0] == "END" and words[1:] == [pin]:
                section = None
            continue
        if words[0] == "PIN":
            pin = words[1]
            pins.setdefault(pin, [])
            section = "pin"
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "ORIGIN":
            origin = (float(words[1]), float(words[2]))
    if section is not None:
        raise ViewError(f"{path} ends inside a {section} section")
    if not pins:
        raise ViewError(f"no PIN in {path}")
    if origin != (0.0, 0.0):
        raise ViewError(f"{path} has ORIGIN {origin[0]} {origin[1]}, and only a zero origin is read")
    return pins


def lef_west_pins(path):
    found = []
    for pin, shapes in read_lef(path).items():
        for layer, (x0, y0, x1, y1) in shapes:
            if abs(min(x0, x1)) < 1e-9:
                found.append((pin, layer, (y0 + y1) / 2))
    return found


def read_pin_order(path):
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("# written by "):
        raise ViewError(f"{path} does not begin with the line that names its script and database")
    pins = []
    last = None
    for number, line in enumerate(lines, 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 4 or not re.fullmatch(r"\d+", fields[0]) or not re.fullmatch(r"-?\d+\.\d{3}", fields[3]):
            raise ViewError(f"unparsed line {path}:{number}: {line}")
        index, pin, layer, offset = int(fields[0]), fields[1], fields[2], float(fields[3])
        if index != len(pins) + 1:
            raise ViewError(f"{path}:{number}: index {index} where {len(pins) + 1} was expected")
        if last is not None and offset > last:
            raise ViewError(f"{path}:{number}: {pin} lies north of the pin before it")
        last = offset
        pins.append((pin, layer, offset))
    if not pins:
        raise ViewError(f"no pins in {path}")
    return pins


def compare_pins(lef, pin_order):
    in_lef = {}
    for pin, layer, offset in lef_west_pins(lef):
        in_lef.setdefault(pin, []).append((layer, offset))
    in_view = {}
    for pin, layer, offset in read_pin_order(pin_order):
        in_view.setdefault(pin, []).append((layer, offset))
    problems = []
    for pin in sorted(set(in_lef) | set(in_view)):
        if pin not in in_lef:
            problems.append(f"{pin} is a west pin of the pin order view but not of the LEF")
        elif pin not in in_view:
            problems.append(f"{pin} is a west pin of the LEF but not of the pin order view")
        else:
            shapes = sorted(in_lef[pin], key=lambda shape: -shape[1])
            listed = sorted(in_view[pin], key=lambda shape: -shape[1])
            if len(shapes) != len(listed):
                problems.append(f"{pin} has {len(shapes)} west shapes in the LEF and {len(listed)} in the view")
                continue
            for (lef_layer, lef_offset), (view_layer, view_offset) in zip(shapes, listed):
                if lef_layer != view_layer:
                    problems.append(f"{pin} is on {lef_layer} in the LEF and on {view_layer} in the view")
                if abs(lef_offset - view_offset) > OFFSET_TOLERANCE:
                    problems.append(f"{pin} lies at {lef_offset:.3f} um in the LEF and at {view_offset:.3f} um "
                                    "in the view")
    return len(in_view), problems


def pins(lef, pin_order):
    try:
        count, problems = compare_pins(lef, pin_order)
    except (ViewError, OSError) as error:
        print(f"west pins: FAIL ({error})")
        return 1
    for problem in problems:
        print(f"west pins: FAIL {problem}")
    if problems:
        print(f"west pins: FAIL, {len(problems)} difference(s) between {lef} and {pin_order}")
        return 1
    print(f"west pins: PASS, {count} pins with the same layers and offsets in {lef} and {pin_order}")
    return 0


# Each port budget of a written SDC view counts from a register's clock pin, picked where the constraints
# call at_mean_arrival, so a clock can have one pin for each call. A clock that reaches no register in the
# mode (scan_clk in func) has none on any of its port delays, and a view written before the clock tree has
# none at all.
def reference_pins(path):
    pins = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not PORT_DELAY.match(line):
            continue
        clock = re.search(r"-clock \[get_clocks \{([^}]+)\}\]", line)
        if not clock:
            raise ViewError(f"{path}:{number}: a port delay without a clock")
        pin = re.search(r"-reference_pin \[get_pins \{([^}]+)\}\]", line)
        pins.setdefault(clock.group(1), set()).add(pin.group(1) if pin else None)
    if not pins:
        raise ViewError(f"no port delay in {path}")
    for clock, found in pins.items():
        if None in found and len(found) > 1:
            raise ViewError(f"{path}: some port delays on {clock} have a reference pin and some have none")
    if all(None in found for found in pins.values()):
        raise ViewError(f"{path}: no port delay has a reference pin")
    return {clock: sorted(pin for pin in found if pin) for clock, found in pins.items()}


def items(capture_masks):
    listed = [
        ("GDS", f"{TOP}.gds", "6_final.def and the kit's cell GDS", "-", "-", "flow/final.tcl, KLayout def2stream"),
        ("netlist", f"{TOP}.v", "6_final.odb, chains stitched", "-", "-", "flow/final.tcl, write_verilog"),
        ("SPEF", f"{TOP}.spef", "6_final.odb", "one rule set", "-", "flow/final.tcl, extract_parasitics"),
    ]
    for mode in MODES:
        for corner in CORNERS:
            listed.append((f"SDC {mode} {corner}", f"{TOP}_{mode}_{corner}.sdc",
                           f"6_final.odb, 6_final.spef, constraints/rbc_{mode}.sdc", corner, mode,
                           "flow/views.tcl, write_sdc"))
    listed.append(("LEF", f"{TOP}.lef", "6_final.odb", "-", "-", "flow/views.tcl, write_abstract_lef"))
    for corner in ("SS", "TT", "FF"):
        listed.append((f"Liberty {corner}", f"{TOP}_{corner}.lib", "6_final.odb, 6_final.spef", corner, "func",
                       "flow/views.tcl, write_timing_model"))
    listed.append(("west edge pin order", f"{TOP}_west_pins.txt", "6_final.odb", "-", "-",
                   "flow/views.tcl, compared with the LEF by scripts/check_views.py"))
    listed.append(("GDS layer digest", f"{TOP}_gds_layers.txt", f"{TOP}.gds", "-", "-", "scripts/gds_layers.py digest"))
    listed.append(("spare cells", f"{TOP}_spares.txt", "6_final.odb", "-", "-", "flow/views.tcl, from flow/spares.tcl"))
    listed.append(("pulse report", f"{TOP}_pulse_report.txt", "rtl/ and 6_final.v, SDF of 6_final.odb and .spef",
                   "zero delay, SS, FF", "func, shift, capture", "scripts/occ_pulse.sh"))
    listed.append(("capture masks", "rbc_capture_masks.txt", capture_masks, "-", "capture",
                   "scripts/capture_masks.sh"))
    return listed


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def manifest(view_dir, build, capture_masks, capture_required):
    view_dir = Path(view_dir)
    rows = []
    sums = []
    missing = []
    for item, name, *source in items(capture_masks):
        path = view_dir / name
        if path.is_file() and path.stat().st_size > 0:
            rows.append((item, name, *source))
            sums.append(f"{digest(path)}  {name}")
        elif item == "capture masks" and not capture_required:
            rows.append((item, "not in this build", *source))
            print(f"manifest: no capture mask list at {capture_masks}, listed as not in this build")
        else:
            rows.append((item, "missing", *source))
            missing.append(name)

    checks = []
    try:
        count, problems = compare_pins(view_dir / f"{TOP}.lef", view_dir / f"{TOP}_west_pins.txt")
        checks.append(f"west edge pins: {count} pins, {len(problems)} differences from the LEF")
    except (ViewError, OSError) as error:
        checks.append(f"west edge pins: not compared ({error})")
        problems = [error]
    references = []
    for mode in MODES:
        for corner in CORNERS:
            name = f"{TOP}_{mode}_{corner}.sdc"
            try:
                for clock, found in sorted(reference_pins(view_dir / name).items()):
                    for pin in found or ["none, the clock reaches no register"]:
                        references.append(f"{name}  {clock}  {pin}")
            except (ViewError, OSError) as error:
                references.append(f"{name}  not read ({error})")
                print(f"manifest: FAIL, SDC view not read ({error})")
                problems.append(error)
    checks.append(f"SDC reference pins: {len(references)} listed below")
    pulse = view_dir / f"{TOP}_pulse_report.txt"
    result = [line for line in pulse.read_text().splitlines() if line.startswith("occ_pulse:")] \
        if pulse.is_file() else []
    checks.append(f"pulse report: {result[-1] if result else 'no result line'}")

    heads = ("item", "file", "made from", "corner", "mode", "script")
    widths = [max(len(row[column]) for row in rows + [heads]) for column in range(len(heads) - 1)]
    lines = [f"# written by scripts/check_views.py for the views of {build}/6_final.odb", ""]
    for row in [heads] + rows:
        lines.append("  ".join(f"{field:<{width}}" for field, width in zip(row, widths)) + "  " + row[-1])
    lines += ["", "checks"] + [f"  {check}" for check in checks]
    lines += ["", "SDC reference pins (file, clock, pin)"] + [f"  {line}" for line in references]
    lines += ["", "sha256"] + [f"  {line}" for line in sums]
    (view_dir / "MANIFEST").write_text("\n".join(lines) + "\n")

    status = 0
    for name in missing:
        print(f"manifest: FAIL, {name} missing from {view_dir}")
        status = 1
    if problems or not result or not result[-1].endswith("PASS"):
        print("manifest: FAIL, a check of the views failed")
        status = 1
    print(f"manifest: {view_dir / 'MANIFEST'}, {len(sums)} of {len(rows)} items")
    return status


def sdc(paths):
    status = 0
    for path in paths:
        try:
            for clock, found in sorted(reference_pins(path).items()):
                print(f"sdc: {path} {clock} {' '.join(found) or 'none'}")
        except (ViewError, OSError) as error:
            print(f"sdc: FAIL {error}")
            status = 1
    return status


def main():
    arguments = sys.argv[1:]
    if len(arguments) == 3 and arguments[0] == "pins":
        return pins(*arguments[1:])
    if len(arguments) >= 2 and arguments[0] == "sdc":
        return sdc(arguments[1:])
    if len(arguments) == 5 and arguments[0] == "manifest" and arguments[4] in ("required", "optional"):
        return manifest(*arguments[1:4], arguments[4] == "required")
    print("check_views: FAIL (usage: check_views.py pins LEF PIN_ORDER, check_views.py sdc SDC..., or "
          "check_views.py manifest VIEW_DIR BUILD_DIR CAPTURE_MASKS required|optional)")
    return 1


if __name__ == "__main__":
    sys.exit(main())
