import sys

import klayout.db as db
import klayout.lay as lay

LONG_SIDE = 1400
TEXT = 3.0
# advance of an average character of the view's sans-serif font, per unit of text size
ADVANCE = 0.86

CELL_GROUPS = [
    ("link", 0x2f6db5, "link logic"),
    ("core", 0x3d9a49, "core logic"),
    ("fail_log", 0xee8f1c, "failure log"),
    ("ring", 0x8d4fc2, "ring"),
    ("queue", 0x21b3b3, "issue and done queues"),
    ("test", 0xd9302a, "clock controllers and scan"),
    ("clock", 0x111111, "clock tree buffers"),
    ("tie", 0x9a9a9a, "tie cells"),
    ("spare", 0xfff200, "spare cells"),
    ("other", 0xff00ff, "unassigned"),
]

PIN_GROUPS = {
    "cpl_valid": ("header", "link"), "cpl_header": ("header", "link"),
    "cpl_credit": ("header", "link"), "rst_link_n": ("header", "link"),
    "cpl_data": ("cpl_data", "link"), "clk_link": ("clk_link", "link"),
    "clk_core": ("request", "core"), "rst_core_n": ("request", "core"),
    "req_valid": ("request", "core"), "req_ready": ("request", "core"), "req_data": ("request", "core"),
    "ret_valid": ("return", "core"), "ret_error": ("return", "core"), "ret_tag": ("return", "core"),
    "clk_ring": ("ring", "ring"), "rst_ring_n": ("ring", "ring"),
    "ring_in_valid": ("ring", "ring"), "ring_in_data": ("ring", "ring"),
    "ring_out_valid": ("ring", "ring"), "ring_out_data": ("ring", "ring"),
    "scan_in": ("scan_in, scan_out", "test"), "scan_out": ("scan_in, scan_out", "test"),
    "scan_clk": ("test", "test"), "test_mode": ("test", "test"),
    "scan_en": ("test", "test"), "test_trigger": ("test", "test"),
}

HEAT = [
    (0.4, 0xe6edf5, "up to 40%"),
    (0.5, 0xc2d6ea, "40 to 50%"),
    (0.6, 0x92bcdb, "50 to 60%"),
    (0.7, 0xfdd49e, "60 to 70%"),
    (0.8, 0xfc9c5c, "70 to 80%"),
    (0.9, 0xe4502f, "80 to 90%"),
    (1.0, 0xa50f15, "90 to 100%"),
    (None, 0x3f007d, "over 100%"),
]


class Canvas:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []

    def style(self, fill, frame=None, hollow=False, width=0):
        layer = self.layout.layer(len(self.styles), 0)
        self.styles.append((layer, fill, fill if frame is None else frame, hollow, width))
        return layer

    def box(self, layer, x0, y0, x1, y1):
        self.top.shapes(layer).insert(db.DBox(x0, y0, x1, y1))

    def line(self, layer, points, width):
        path = db.DPath([db.DPoint(x, y) for x, y in points], width)
        self.top.shapes(layer).insert(path.polygon())

    def text(self, layer, string, x, y, size=TEXT, align="left", valign="bottom", rotate=False):
        label = db.DText(string, db.DTrans(1 if rotate else 0, False, x, y))
        label.size = size
        label.halign = {"left": db.HAlign.HAlignLeft, "centre": db.HAlign.HAlignCenter,
                        "right": db.HAlign.HAlignRight}[align]
        label.valign = {"bottom": db.VAlign.VAlignBottom, "middle": db.VAlign.VAlignCenter,
                        "top": db.VAlign.VAlignTop}[valign]
        self.top.shapes(layer).insert(label)

    def save(self, image_file, box):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("grid-show-ruler", "false")
        view.set_config("text-font", "2")
        view.set_config("text-color", "#000000")
        view.set_config("apply-text-trans", "true")
        view.set_config("text-lazy-rendering", "false")
        index = view.show_layout(self.layout, False)
        view.clear_layers()
        # The view paints its list from first to last, so the styles go in reversed and the first ends on top.
        # A text layer must have no frame width, or the view marks each text origin with a dot.
        for layer, fill, frame, hollow, width in reversed(self.styles):
            node = lay.LayerPropertiesNode()
            node.source = f"{self.layout.get_info(layer).layer}/0@{index + 1}"
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = 1 if hollow else 0
            node.width = width
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        scale = LONG_SIDE / max(box.width(), box.height())
        width = round(box.width() * scale)
        height = round(box.height() * scale)
        # Twice oversampled at a quarter resolution, the strokes of the text come out two pixels wide.
        try:
            view.save_image_with_options(image_file, width, height, 0, 2, 0.25, box, False)
        except RuntimeError as error:
            fail(f"cannot write {image_file}: {error}")
        return width, height


def text_width(string, size=TEXT):
    return ADVANCE * size * len(string)


def fail(message):
    print(f"layout_image: FAIL: {message}")
    sys.exit(1)


def read(data_file):
    try:
        with open(data_file) as lines:
            rows = [line.split() for line in lines]
    except OSError as error:
        fail(f"cannot read {data_file}: {error.strerror}")
    if not rows or len(rows[0]) != 3 or rows[0][:2] not in (["picture", "layout"], ["picture", "congestion"]):
        fail(f"{data_file} is not a listing from flow/picture.tcl or flow/congestion.tcl")
    return rows[0][1], rows[0][2], rows[1:]


def boxes(rows, data_file, kinds, others):
    found = {kind: [] for kind in kinds}
    for number, row in enumerate(rows, 2):
        if row and row[0] in others:
            continue
        if not row or row[0] not in kinds or len(row) < 5:
            fail(f"{data_file}:{number}: unexpected line: {' '.join(row)}")
        try:
            found[row[0]].append((*map(float, row[1:5]), *row[5:]))
        except ValueError:
            fail(f"{data_file}:{number}: unreadable line: {' '.join(row)}")
    for kind in ("die", "core"):
        if len(found[kind]) != 1:
            fail(f"{data_file}: expected one {kind} line, found {len(found[kind])}")
    return found


def draw_outline(canvas, die, core, macros, layers, size=TEXT):
    for x0, y0, x1, y1, name in macros:
        canvas.box(layers["macro"], x0, y0, x1, y1)
        tall = (y1 - y0) > (x1 - x0)
        fit = min(size, 0.85 * max(x1 - x0, y1 - y0) / text_width(name, 1.0), 0.7 * min(x1 - x0, y1 - y0))
        canvas.text(layers["label"], name, (x0 + x1) / 2, (y0 + y1) / 2, fit, "centre", "middle", tall)
    canvas.box(layers["core_area"], *core[:4])
    canvas.box(layers["die"], *die[:4])


def draw_pins(canvas, pins, die, layers):
    x0, y0, x1, y1 = die[:4]
    groups = {}
    for px0, py0, px1, py1, name in pins:
        bus, _, index = name.partition("[")
        label, group = PIN_GROUPS.get(bus, (bus, "other"))
        if bus == "cpl_data":
            low = int(index.rstrip("]")) // 64 * 64
            label = f"cpl_data[{low + 63}:{low}]"
        x, y = (px0 + px1) / 2, (py0 + py1) / 2
        edge = min((x - x0, "west"), (x1 - x, "east"), (y - y0, "south"), (y1 - y, "north"))[1]
        along = y if edge in ("west", "east") else x
        groups.setdefault((edge, label), {"group": group, "along": []})["along"].append(along)

    # ticks
    tick = 1.6
    half = 0.15
    edge_length = {"west": y1 - y0, "east": y1 - y0, "south": x1 - x0, "north": x1 - x0}
    near = {edge: [] for edge in edge_length}
    far = {edge: [] for edge in edge_length}
    for (edge, label), entry in groups.items():
        layer = layers["pin_" + entry["group"]]
        for along in entry["along"]:
            if edge == "west":
                canvas.box(layer, x0 - tick, along - half, x0, along + half)
            elif edge == "east":
                canvas.box(layer, x1, along - half, x1 + tick, along + half)
            elif edge == "south":
                canvas.box(layer, along - half, y0 - tick, along + half, y0)
            else:
                canvas.box(layer, along - half, y1, along + half, y1 + tick)
        low, high = min(entry["along"]), max(entry["along"])
        size = TEXT if edge in ("west", "east") else text_width(label)
        item = {"label": label, "want": (low + high) / 2, "low": low, "high": high, "size": size}
        (far if high - low > 0.4 * edge_length[edge] else near)[edge].append(item)

    # Labels beside their ticks are pushed apart along the edge, with a leader where one had to move.
    room = tick + 1.0
    margin = {edge: 0.0 for edge in edge_length}
    for edge, labels in near.items():
        labels.sort(key=lambda label: label["want"])
        gap = 1.0 if edge in ("west", "east") else 4.0
        last = None
        for label in labels:
            label["at"] = label["want"]
            if last is not None:
                label["at"] = max(label["want"], last["at"] + (last["size"] + label["size"]) / 2 + gap)
            last = label
            across = text_width(label["label"]) if edge in ("west", "east") else TEXT
            margin[edge] = max(margin[edge], room + 0.8 + across)
        for label in labels:
            want, at = label["want"], label["at"]
            if edge == "west":
                canvas.text(layers["label"], label["label"], x0 - room - 0.8, at, TEXT, "right", "middle")
                leader = [(x0 - tick, want), (x0 - room - 0.4, at)]
            elif edge == "east":
                canvas.text(layers["label"], label["label"], x1 + room + 0.8, at, TEXT, "left", "middle")
                leader = [(x1 + tick, want), (x1 + room + 0.4, at)]
            elif edge == "south":
                canvas.text(layers["label"], label["label"], at, y0 - room - 0.4, TEXT, "centre", "top")
                leader = [(want, y0 - tick), (at, y0 - room)]
            else:
                canvas.text(layers["label"], label["label"], at, y1 + room + 0.4, TEXT, "centre", "bottom")
                leader = [(want, y1 + tick), (at, y1 + room)]
            if abs(at - want) > 0.5:
                canvas.line(layers["leader"], leader, 0.15)

    # a group along most of an edge gets a bracket one label row further out
    offset = room + TEXT + 1.8
    for edge, labels in far.items():
        for label in labels:
            low, high, centre = label["low"], label["high"], label["want"]
            across = text_width(label["label"]) if edge in ("west", "east") else TEXT
            margin[edge] = max(margin[edge], offset + 0.6 + across)
            if edge == "south":
                canvas.line(layers["leader"], [(low, y0 - offset), (high, y0 - offset)], 0.2)
                canvas.text(layers["label"], label["label"], centre, y0 - offset - 0.6, TEXT, "centre", "top")
            elif edge == "north":
                canvas.line(layers["leader"], [(low, y1 + offset), (high, y1 + offset)], 0.2)
                canvas.text(layers["label"], label["label"], centre, y1 + offset + 0.6, TEXT, "centre", "bottom")
            elif edge == "west":
                canvas.line(layers["leader"], [(x0 - offset, low), (x0 - offset, high)], 0.2)
                canvas.text(layers["label"], label["label"], x0 - offset - 0.6, centre, TEXT, "right", "middle")
            else:
                canvas.line(layers["leader"], [(x1 + offset, low), (x1 + offset, high)], 0.2)
                canvas.text(layers["label"], label["label"], x1 + offset + 0.6, centre, TEXT, "left", "middle")
    return margin


def draw_legend(canvas, layers, title, entries, x, y, size=TEXT):
    canvas.text(layers["label"], title, x, y, size, "left", "top")
    y -= size * 1.9
    for layer, text in entries:
        canvas.box(layer, x, y - size * 0.9, x + size * 1.3, y)
        canvas.text(layers["label"], text, x + size * 1.9, y - size * 0.45, size, "left", "middle")
        y -= size * 1.6
    return y


def draw_scale(canvas, layers, x, y, length, size=TEXT):
    canvas.box(layers["label_box"], x, y, x + length, y + 0.4)
    canvas.box(layers["label_box"], x, y, x + 0.4, y + 1.4)
    canvas.box(layers["label_box"], x + length - 0.4, y, x + length, y + 1.4)
    canvas.text(layers["label"], f"{length:g} um", x + length + 1.5, y, size, "left", "bottom")


def layout_picture(stage, rows, data_file, image_file):
    found = boxes(rows, data_file, ("die", "core", "macro", "tap", "cell", "pin"), ())
    if not found["cell"]:
        fail(f"{data_file}: no standard cells")
    die, core = found["die"][0], found["core"][0]
    canvas = Canvas()
    layers = {
        "label": canvas.style(0x000000),
        "label_box": canvas.style(0x000000),
        "leader": canvas.style(0x707070),
        "die": canvas.style(0x000000, hollow=True, width=1),
        "macro": canvas.style(0xf0f0f0, frame=0x404040, width=1),
        "core_area": canvas.style(0x909090, hollow=True, width=1),
    }
    for group, colour, _ in CELL_GROUPS:
        layers["pin_" + group] = canvas.style(colour)
    for group, colour, _ in CELL_GROUPS:
        layers[group] = canvas.style(colour)
    layers["tap"] = canvas.style(0xd0d0d0)

    count = {group: 0 for group, _, _ in CELL_GROUPS}
    for x0, y0, x1, y1, *rest in found["cell"]:
        if len(rest) != 1 or rest[0] not in count:
            fail(f"{data_file}: cell of unknown group {' '.join(rest)}")
        canvas.box(layers[rest[0]], x0, y0, x1, y1)
        count[rest[0]] += 1
    for x0, y0, x1, y1, *_ in found["tap"]:
        canvas.box(layers["tap"], x0, y0, x1, y1)
    for macro in found["macro"]:
        if len(macro) != 5:
            fail(f"{data_file}: macro without a name")
    for pin in found["pin"]:
        if len(pin) != 5:
            fail(f"{data_file}: pin without a name")
    draw_outline(canvas, die, core, found["macro"], layers)
    margin = draw_pins(canvas, found["pin"], die, layers)

    # legend
    x0, y0, x1, y1 = die[:4]
    legend_x = x1 + margin["east"] + 6.0
    entries = [(layers[group], f"{text} ({count[group]})") for group, _, text in CELL_GROUPS if count[group]]
    entries.append((layers["tap"], f"taps ({len(found['tap'])})"))
    y = draw_legend(canvas, layers, "standard cells", entries, legend_x, y1)
    notes = ["Fill cells are not drawn.", "Pins are coloured by domain", "and macros named by instance."]
    for note in notes:
        y -= TEXT * 1.6
        canvas.text(layers["label"], note, legend_x, y, TEXT, "left", "middle")
    draw_scale(canvas, layers, legend_x, y0, 10.0)
    canvas.text(layers["label"], f"rbc {stage}: standard cells by unit", x0, y1 + 3.5, TEXT * 1.3)

    widest = max(text_width(text) for _, text in entries) + TEXT * 1.9
    frame = db.DBox(x0 - margin["west"] - 2.0, y0 - margin["south"] - 2.0, legend_x + widest + 2.0,
                    y1 + max(margin["north"], 4.0 + TEXT * 1.3) + 2.0)
    return canvas.save(image_file, frame)


def figures_of(rows, data_file):
    figures = {"layer": [], "total": [], "share": [], "source": []}
    for row in rows:
        if row and row[0] in figures:
            figures[row[0]].append(row)
    try:
        layers = [(row[1], row[7].strip("()"), row[9]) for row in figures["layer"]]
        total = figures["total"][0]
        total = (total[5].strip("()"), total[7])
        share = figures["share"][0]
        share = dict(zip(share[1::2], share[2::2]))
        shares = [share[key] for key in ("gcells", "horizontal90", "horizontal100", "vertical90", "vertical100",
                                         "worse90", "worse100")]
        source = figures["source"][0][1]
    except (IndexError, KeyError):
        fail(f"{data_file}: figures missing or unreadable")
    if not layers:
        fail(f"{data_file}: no layer figures")
    return layers, total, shares, source


def congestion_picture(stage, rows, data_file, image_file):
    found = boxes(rows, data_file, ("die", "core", "macro", "gcell"), ("layer", "total", "share", "source"))
    if not found["gcell"]:
        fail(f"{data_file}: no gcells")
    layer_figures, total, shares, source = figures_of(rows, data_file)
    die, core = found["die"][0], found["core"][0]
    canvas = Canvas()
    layers = {
        "label": canvas.style(0x000000),
        "label_box": canvas.style(0x000000),
        "die": canvas.style(0x000000, hollow=True, width=1),
        "macro": canvas.style(0xf0f0f0, frame=0x404040, width=1),
        "core_area": canvas.style(0x909090, hollow=True, width=1),
    }
    for _, colour, text in HEAT:
        layers[text] = canvas.style(colour)

    # one panel per direction
    size = 3.6
    width = die[2] - die[0]
    gap = 12.0
    for panel, (column, title) in enumerate(((4, "horizontal layers M2 M4 M6"), (5, "vertical layers M3 M5 M7"))):
        shift = panel * (width + gap)

        def moved(box):
            return (box[0] + shift, box[1], box[2] + shift, box[3], *box[4:])

        for gcell in found["gcell"]:
            try:
                ratio = float(gcell[column])
            except (IndexError, ValueError):
                fail(f"{data_file}: unreadable gcell {' '.join(map(str, gcell))}")
            if ratio < 0:
                continue
            band = next(text for limit, _, text in HEAT if limit is None or ratio <= limit)
            canvas.box(layers[band], *moved(gcell)[:4])
        draw_outline(canvas, moved(die), moved(core), [moved(macro) for macro in found["macro"]], layers, size)
        canvas.text(layers["label"], title, die[0] + shift, die[3] + 1.5, size)

    # legend and figures
    x = die[2] + width + gap + 8.0
    entries = [(layers[text], text) for _, _, text in HEAT]
    y = draw_legend(canvas, layers, "usage over capacity", entries, x, die[3], size) - size
    step = size * 1.6
    for row in [("layer", "usage", "overflow")] + layer_figures + [("total", *total)]:
        for column, value in zip((x, x + 5.5 * size, x + 12 * size), row):
            canvas.text(layers["label"], value, column, y, size, "left", "middle")
        y -= step
    gcells, horizontal90, horizontal100, vertical90, vertical100, worse90, worse100 = shares
    y -= step / 2
    canvas.text(layers["label"], f"gcells beside macros: {gcells}", x, y, size, "left", "middle")
    y -= step
    canvas.text(layers["label"], "share over 90% and 100%", x, y, size, "left", "middle")
    y -= step
    for row in [("horizontal", horizontal90, horizontal100),
                ("vertical", vertical90, vertical100), ("worse", worse90, worse100)]:
        for column, value in zip((x, x + 8.5 * size, x + 15 * size), row):
            canvas.text(layers["label"], value, column, y, size, "left", "middle")
        y -= step
    y -= step / 2
    notes = ["Usage counts the tracks that", "layer adjustment and blockage", "take. Overflow is in tracks.",
             "Map stored by global route." if source == "stored" else "Map from global route run again."]
    for note in notes:
        canvas.text(layers["label"], note, x, y, size, "left", "middle")
        y -= step
    draw_scale(canvas, layers, x, die[1], 10.0, size)
    canvas.text(layers["label"], f"rbc {stage}: global route congestion per gcell", die[0], die[3] + 3.0 + size * 1.7,
                size * 1.3)

    print(f"{'layer':<6} {'usage':>6} {'overflow':>9}")
    for name, usage, overflow in layer_figures + [("total", *total)]:
        print(f"{name:<6} {usage:>6} {overflow:>9}")
    print(f"gcells beside macros {gcells}, over 90% / 100%: horizontal {horizontal90} / {horizontal100}, "
          f"vertical {vertical90} / {vertical100}, worse {worse90} / {worse100}")

    widest = max(text_width(note, size) for note in notes)
    frame = db.DBox(die[0] - 3.0, die[1] - 3.0, x + widest + 5.0, die[3] + 5.0 + size * 3.1)
    return canvas.save(image_file, frame)


def main(data_file, image_file):
    kind, stage, rows = read(data_file)
    draw = layout_picture if kind == "layout" else congestion_picture
    width, height = draw(stage, rows, data_file, image_file)
    print(f"layout_image: {image_file}, {width} x {height} px")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        fail("usage: layout_image.py LISTING IMAGE")
    main(sys.argv[1], sys.argv[2])
