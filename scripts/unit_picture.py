#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay


class Failure(Exception):
    pass


# units by instance name, first match wins
UNITS = (
    ("ingress", r"u_ingress\.", 0x1f77b4),
    ("concentrator", r"u_concentrator\.", 0x17becf),
    ("bank writers", r"u_queue\.g_writer\[", 0x2ca02c),
    ("tag array", r"u_queue\.u_tag_array\.", 0x8fd175),
    ("queue readers", r"u_queue\.g_macro\[", 0xbcbd22),
    ("queue control", r"u_queue\.", 0x8c564b),
    ("running adder", r"u_running_adder\.", 0xd62728),
    ("banyan", r"u_banyan\.", 0xff7f0e),
    ("translators", r"g_translator\[", 0x9467bd),
    ("table logic", r"g_table\[", 0xe377c2),
    ("configuration and reset", r"u_(config|reset_sync)\.", 0x1a2a6c),
)
# clock gates take their own class ahead of the units, and are drawn larger with a frame
CLOCK_GATES = ("clock gates", r".*\.u_\w*gate\.u_cell$", 0x000000)
GATE_MARK = 10.0
SPARES = ("spare clusters", r"spare_\d+_", 0x000000)
CLOCK_TREE = ("clock tree", r"(clkbuf_|clock_delay|u_clock_mux\.)", 0x555555)
REPAIR = ("repair buffers", r"(rebuffer|hold|fanout|input|output|load_slew|max_cap|split)\d", 0xb4b4b4)
NAMED = (CLOCK_GATES,) + UNITS + (SPARES, CLOCK_TREE)

# fill and decoupling cells are not drawn
NOT_DRAWN = re.compile(r"sg13g2_(fill|decap)_\d+$")
MACRO_LABELS = ((r"u_queue\.g_macro\[(\d+)\]", "queue {}"), (r"g_table\[(\d+)\]", "table {}"))

MACRO_FILL = 0xf2f2f2
MACRO_FRAME = 0x303030
GRID_COLOR = 0xdcdcdc
CORE_FRAME = 0xa0a0a0
UNTRACED = 0xff00ff
PATH_COLORS = (0xe6194b, 0x000075, 0x3cb44b, 0xf58231, 0x911eb4, 0x008080, 0x9a6324)


def read_lefs(paths):
    masters = {}
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = masters.setdefault(words[1], {"class": "", "size": None, "outputs": set()})
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["class"] = " ".join(words[1:])
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                master["outputs"].add(pin)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] in masters:
                    master = None
    if not masters:
        raise Failure("no cells in the LEF files")
    return masters


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise Failure(f"no {name} section")
    return [s.strip() for s in match.group(1).split(";") if s.strip()]


def unescape(name):
    return name.replace("\\", "")


def read_def(path, with_grid=False):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                             text).groups()]
    rows = [(int(x) / units, int(y) / units, int(count) * int(step) / units)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]

    components = {}
    for statement in section(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         statement, re.S)
        if not match:
            raise Failure(f"unplaced component: {statement[:80]}")
        name, master, _, x, y, orient = match.groups()
        components[unescape(name)] = (master, int(x) / units, int(y) / units, orient)

    nets, clock_nets = {}, set()
    for statement in section(text, "NETS"):
        # connections come before the first '+', wiring after it
        head = statement.split("\n+", 1)[0].split(" + ", 1)[0]
        name = unescape(head.split(None, 2)[1])
        nets[name] = [(unescape(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        if re.search(r"\+\s+USE\s+CLOCK", statement):
            clock_nets.add(name)

    grid = []
    if with_grid:
        for statement in section(text, "SPECIALNETS"):
            for layer, width, x0, y0, x1, y1 in re.findall(
                    r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                    r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", statement):
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                grid.append((layer, int(width) / units, int(x0) / units, int(y0) / units,
                             int(x1) / units, int(y1) / units))
    return {"die": die, "rows": rows, "components": components, "nets": nets,
            "clock_nets": clock_nets, "grid": grid}


def outline(component, masters):
    master, x, y, orient = component
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def classify(design, masters, buffers_by_unit=False, gates=False):
    """Class of every drawn cell. Flat synthesis names only the registers, so an
    unnamed gate takes the unit of the logic it drives, or failing that of the
    logic that drives it."""
    components, nets = design["components"], design["nets"]
    unknown = sorted({c[0] for c in components.values() if c[0] not in masters})
    if unknown:
        raise Failure(f"masters without LEF: {', '.join(unknown[:5])}")

    classes, unit_of, open_cells = {}, {}, []
    named = [(label, re.compile(pattern)) for label, pattern, _ in NAMED if gates or label != CLOCK_GATES[0]]
    repair = re.compile(REPAIR[1])
    for name, (master, *_rest) in components.items():
        if masters[master]["class"].startswith("BLOCK"):
            classes[name] = "macro"
            unit_of[name] = next((label for label, pattern in named if pattern.match(name)), None)
            continue
        if NOT_DRAWN.match(master) or masters[master]["class"] in ("CORE SPACER", "CORE WELLTAP"):
            continue
        label = next((label for label, pattern in named if pattern.match(name)), None)
        if label:
            classes[name] = label
            unit_of[name] = label
            continue
        classes[name] = REPAIR[0] if repair.match(name) and not buffers_by_unit else None
        open_cells.append(name)
    # a buffer whose unit cannot be traced stays grey
    fallback = {name: REPAIR[0] for name in open_cells if repair.match(name)}

    # loads and drivers of each open cell, clock nets left out
    loads, drivers = collections.defaultdict(list), collections.defaultdict(list)
    for net, terms in nets.items():
        if net in design["clock_nets"]:
            continue
        cells = [(inst, pin) for inst, pin in terms if inst in components]
        sources = [inst for inst, pin in cells if pin in masters[components[inst][0]]["outputs"]]
        sinks = [inst for inst, pin in cells if pin not in masters[components[inst][0]]["outputs"]]
        for source in sources:
            loads[source].extend(sinks)
        for sink in sinks:
            drivers[sink].extend(sources)

    connected = set(loads) | set(drivers)
    units = {label for label, _, _ in UNITS}
    pending = set(open_cells)
    for neighbours in (loads, drivers, loads, drivers):
        changed = True
        while changed and pending:
            changed = False
            for name in [n for n in open_cells if n in pending]:
                votes = collections.Counter(unit_of[n] for n in neighbours[name] if unit_of.get(n) in units)
                if votes:
                    unit_of[name] = votes.most_common(1)[0][0]
                    pending.discard(name)
                    changed = True
    for name in open_cells:
        if classes[name] is None:
            untraced = fallback.get(name, "unassigned" if name in connected else "unconnected")
            classes[name] = unit_of.get(name, untraced)
    return classes


def macro_label(name):
    for pattern, text in MACRO_LABELS:
        match = re.match(pattern, name)
        if match:
            return text.format(match.group(1))
    return name


class Canvas:
    """Layers of boxes and texts drawn by KLayout's layout view."""

    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []

    def layer(self, fill, frame=None, hollow=False, width=1):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, fill, frame if frame is not None else fill, hollow, width))
        return index

    def box(self, layer, x0, y0, x1, y1):
        self.top.shapes(layer).insert(db.DBox(x0, y0, x1, y1))

    def path(self, layer, points, width):
        self.top.shapes(layer).insert(db.DPath([db.DPoint(x, y) for x, y in points], width))

    def text(self, layer, string, x, y, size, align="left"):
        text = db.DText(string, db.DTrans(db.DVector(x, y)))
        text.size = size
        text.halign = db.HAlign.HAlignCenter if align == "center" else db.HAlign.HAlignLeft
        text.valign = db.VAlign.VAlignCenter
        self.top.shapes(layer).insert(text)

    def save(self, path, box, width):
        """Later layers are drawn over earlier ones."""
        view = lay.LayoutView()
        for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-font", "2"),
                           ("apply-text-trans", "true"), ("text-color", "#000000"), ("bitmap-oversampling", "3")):
            view.set_config(key, value)
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        for index, fill, frame, hollow, line_width in self.styles:
            properties = lay.LayerProperties()
            info = self.layout.get_info(index)
            properties.source = f"{info.layer}/{info.datatype}@1"
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = 1 if hollow else 0
            properties.width = line_width
            view.insert_layer(view.end_layers(), properties)
        height = int(round(width * box.height() / box.width()))
        view.save_image_with_options(path, width, height, 0, 3, 0, box, False)
        return height


def draw_macros(canvas, design, masters, classes, text_size):
    """Macros with their names, on top of the cells; returns the layer for further text."""
    macro_layer = canvas.layer(MACRO_FILL, MACRO_FRAME, width=2)
    label_layer = canvas.layer(0x000000)
    for name, label in classes.items():
        if label != "macro":
            continue
        x0, y0, x1, y1 = outline(design["components"][name], masters)
        canvas.box(macro_layer, x0, y0, x1, y1)
        text = macro_label(name)
        canvas.text(label_layer, text, (x0 + x1) / 2, (y0 + y1) / 2,
                    min(text_size * 1.4, (y1 - y0) * 0.4, (x1 - x0) * 0.8 / len(text)), "center")
    return label_layer


def draw(design, masters, classes, path, width, legend, grid, caption, paths=()):
    canvas = Canvas()
    x0, y0, x1, y1 = design["die"]
    die_width = x1 - x0
    text_size = die_width / width * 15

    # power grid below the cells, so that it shows only in gaps
    if grid:
        grid_layer = canvas.layer(GRID_COLOR)
        for layer, wire, gx0, gy0, gx1, gy1 in design["grid"]:
            if layer in ("Metal5", "TopMetal1") and wire > 0:
                canvas.path(grid_layer, [(gx0, gy0), (gx1, gy1)], wire)

    # core outline from the rows
    rows = design["rows"]
    levels = sorted({row[1] for row in rows})
    if len(levels) > 1:
        core_layer = canvas.layer(0xffffff, CORE_FRAME, hollow=True)
        canvas.box(core_layer, min(row[0] for row in rows), levels[0],
                   max(row[0] + row[2] for row in rows), 2 * levels[-1] - levels[-2])

    # cells by class
    palette = [(label, color) for label, _, color in UNITS + (SPARES, CLOCK_TREE, REPAIR)]
    palette += [("unassigned", UNTRACED), ("unconnected", UNTRACED)]
    layers = {label: canvas.layer(color) for label, color in palette}
    counts = collections.Counter()
    gates = []
    for name, label in classes.items():
        if label == "macro":
            continue
        if label == CLOCK_GATES[0]:
            gates.append(name)
            continue
        canvas.box(layers[label], *outline(design["components"][name], masters))
        counts[label] += 1

    # clock gates on top of the rest, as framed squares of GATE_MARK um
    if gates:
        gate_layer = canvas.layer(0xffffff, CLOCK_GATES[2], hollow=True, width=2)
        for name in gates:
            gx0, gy0, gx1, gy1 = outline(design["components"][name], masters)
            cx, cy = (gx0 + gx1) / 2, (gy0 + gy1) / 2
            canvas.box(gate_layer, cx - GATE_MARK / 2, cy - GATE_MARK / 2, cx + GATE_MARK / 2, cy + GATE_MARK / 2)
        counts[CLOCK_GATES[0]] = len(gates)
        palette.append((CLOCK_GATES[0], CLOCK_GATES[2]))

    label_layer = draw_macros(canvas, design, masters, classes, text_size)

    # worst paths, a line through the centres of the cells that each one passes
    for index, (label, slack, cells) in enumerate(paths):
        color = PATH_COLORS[index % len(PATH_COLORS)]
        centres = []
        for cell in cells:
            if cell not in design["components"]:
                raise Failure(f"path cell {cell} is not in the DEF")
            cx0, cy0, cx1, cy1 = outline(design["components"][cell], masters)
            centres.append(((cx0 + cx1) / 2, (cy0 + cy1) / 2))
        path_layer = canvas.layer(color, width=3)
        canvas.path(path_layer, centres, die_width / width * 2.5)
        mark = canvas.layer(color)
        ex, ey = centres[-1]
        canvas.box(mark, ex - GATE_MARK, ey - GATE_MARK, ex + GATE_MARK, ey + GATE_MARK)
        palette.append((f"{label} ({float(slack):+.3f} ns)", color))
        counts[palette[-1][0]] = len(cells)

    die_layer = canvas.layer(0xffffff, 0x000000, hollow=True, width=2)
    canvas.box(die_layer, x0, y0, x1, y1)

    view_box = db.DBox(x0 - die_width * 0.02, y0 - die_width * 0.02, x1 + die_width * 0.02, y1 + die_width * 0.02)
    if legend:
        line = text_size * 1.9
        lx = x1 + die_width * 0.06
        ly = y1 - line
        entries = [(label, color) for label, color in palette if counts[label]] + [("SRAM macro", MACRO_FILL)]
        for label, color in entries:
            if label == CLOCK_GATES[0]:
                swatch = canvas.layer(0xffffff, color, hollow=True, width=2)
            else:
                swatch = canvas.layer(color, MACRO_FRAME if label == "SRAM macro" else color)
            canvas.box(swatch, lx, ly - line * 0.35, lx + line * 0.7, ly + line * 0.35)
            canvas.text(label_layer, label, lx + line, ly, text_size)
            ly -= line
        for words in caption:
            ly -= line * 0.6
            canvas.text(label_layer, words, lx, ly, text_size * 0.8)
        view_box = db.DBox(view_box.left, view_box.bottom, x1 + die_width * 0.5, view_box.top)
    height = canvas.save(path, view_box, width)
    return counts, height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--legend", action="store_true")
    parser.add_argument("--grid", action="store_true", help="draw the Metal5 and TopMetal1 power straps")
    parser.add_argument("--buffers-by-unit", action="store_true", help="colour repair buffers by the unit they serve")
    parser.add_argument("--gates", action="store_true", help="mark the clock gates")
    parser.add_argument("--paths", help="worst paths to draw, one a line: class, slack, end point, cells")
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    design = read_def(args.def_file, with_grid=args.grid)
    classes = classify(design, masters, args.buffers_by_unit, args.gates)
    cells = sum(1 for label in classes.values() if label != "macro")
    caption = [f"{os.path.basename(args.def_file)}, {cells:,} cells", "drawn by scripts/unit_picture.py"]
    paths = []
    if args.paths:
        for line in open(args.paths):
            words = line.rstrip("\n").split("\t")
            if len(words) < 4:
                raise Failure(f"{args.paths}: a path line needs a class, a slack, an end point and cells")
            paths.append((words[0], words[1], words[3:]))
        if not paths:
            raise Failure(f"{args.paths} names no path")
        caption.insert(1, f"worst path of each class from {os.path.basename(args.paths)}")
    counts, height = draw(design, masters, classes, args.out, args.width, args.legend, args.grid, caption, paths)
    for label, count in sorted(counts.items(), key=lambda item: -item[1]):
        print(f"{count:7d} {label}")
    print(f"{args.out}: {args.width} x {height} px, {sum(counts.values())} cells, "
          f"{sum(1 for c in classes.values() if c == 'macro')} macros")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError, KeyError, ValueError, AttributeError) as error:
        print(f"unit_picture: {type(error).__name__}: {error}", file=sys.stderr)
        sys.exit(1)
