#!/usr/bin/env python3
import argparse
import collections
import csv
import os
import re
import sys
import textwrap

import klayout.db as db

from unit_picture import (CLOCK_TREE, REPAIR, UNITS, Canvas, Failure, classify, draw_macros, outline, read_def,
                          read_lefs)

# extra gates of a cluster carry a number after their kind (a21o_1), and the flop has none
SPARE = re.compile(r"spare_(\d+)_((?:inv|buf|nand2|nor2|and2|or2|nand2b|a21oi|o21ai|xor2|mux2|a21o)(?:_\d+)?|flop)$")
TIE_LOW = "sg13g2_tielo"
TIE_HIGH = "sg13g2_tiehi"

# Only the flop's data input is tied low in stepping A. Its clock, scan and reset pins
# are on the clock tree, the scan chains and the cluster's tie-high.
FLOP_DATA_PINS = ("D",)

STATES = (("idle", 0x202020), ("change 1", 0xe41a1c), ("change 2", 0x1f5fd0), ("both changes", 0xff00ff))
MARK_UM = 30.0


def connections(design):
    pins = collections.defaultdict(dict)
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            pins[inst][pin] = net
    return pins


def read_spares(design, masters):
    spares = {}
    for name, (master, x, y, orient) in design["components"].items():
        # repair names the tie cells that it adds after the pin they tie (spare_7_flop_15009)
        match = SPARE.match(name)
        if match and master not in (TIE_LOW, TIE_HIGH):
            spares[name] = {"cluster": int(match.group(1)), "kind": match.group(2), "master": master,
                            "x": x, "y": y, "orient": orient}
    if not spares:
        raise Failure("no spare cells (spare_<cluster>_<kind>) in the layout")
    return spares


def pin_nets(design, masters, name, pins):
    master = masters[design["components"][name][0]]
    result = dict(pins.get(name, {}))
    loads = {}
    for pin in master["outputs"]:
        net = result.get(pin)
        loads[pin] = sorted(term for term in design["nets"].get(net, ()) if term != (name, pin)) if net else []
    return result, loads


def check_idle(design, masters, spares, pins):
    """Every spare of stepping A must have its logic inputs tied low and drive nothing."""
    drivers = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if inst in design["components"] and pin in masters[design["components"][inst][0]]["outputs"]:
                drivers[net] = design["components"][inst][0]
    idle = {}
    for name, spare in spares.items():
        nets, loads = pin_nets(design, masters, name, pins)
        master = masters[spare["master"]]
        if spare["kind"] == "flop":
            inputs = FLOP_DATA_PINS
        else:
            inputs = [pin for pin in nets if pin not in master["outputs"]]
            for pin in master["outputs"]:
                if nets.get(pin):
                    raise Failure(f"stepping A spare {name} drives net {nets[pin]} from pin {pin}")
        for pin in inputs:
            if drivers.get(nets.get(pin)) != TIE_LOW:
                raise Failure(f"stepping A spare {name} has pin {pin} on net {nets.get(pin)}, not tied low")
        idle[name] = (nets, loads)
    return idle


def used_spares(path, masters, spares, idle):
    """Spares of stepping A whose connections differ in a stepping B layout."""
    design = read_def(path)
    pins = connections(design)
    used = set()
    for name, spare in spares.items():
        component = design["components"].get(name)
        if component is None:
            raise Failure(f"{path}: spare {name} is missing")
        if component != (spare["master"], spare["x"], spare["y"], spare["orient"]):
            raise Failure(f"{path}: spare {name} is {component}, not {spare['master']} at "
                          f"({spare['x']}, {spare['y']}) {spare['orient']} as in stepping A")
        if pin_nets(design, masters, name, pins) != idle[name]:
            used.add(name)
    return used


def write_csv(path, spares, state):
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(["name", "cluster", "kind", "cell", "x_um", "y_um", "orient", "state"])
        for name in sorted(spares, key=lambda n: (spares[n]["cluster"], spares[n]["kind"])):
            spare = spares[name]
            writer.writerow([name, spare["cluster"], spare["kind"], spare["master"], f"{spare['x']:.2f}",
                             f"{spare['y']:.2f}", spare["orient"], state[name]])


def write_table(path, spares, state, a_path, layouts, heading="Spare cells", png="doc/spare_map.png"):
    counts = collections.defaultdict(collections.Counter)
    for name, spare in spares.items():
        counts[spare["master"]][state[name]] += 1
        counts["total"][state[name]] += 1

    def column(counter, change):
        if not layouts[change]:
            return "-"
        return str(counter[change] + counter["both changes"])

    given = [f"the {change} layout (``{os.path.basename(p)}``)" for change, p in layouts.items() if p]
    missing = [change for change, p in layouts.items() if not p]
    sources = f"the stepping A layout (``{os.path.basename(a_path)}``)"
    sources = " and ".join([sources] + given) if len(given) < 2 else f"{sources}, {given[0]} and {given[1]}"
    clusters = len({spare["cluster"] for spare in spares.values()})
    text = (f"This table is generated by ``scripts/spare_map.py`` from {sources}. Stepping A places "
            f"{len(spares):,} spare cells in {clusters} clusters, and each cluster also holds its own tie "
            "cells, which are not counted. A spare is used by a change when any of its connections in "
            f"that change's layout differs from stepping A. The map is ``{png}``.")
    if missing:
        text += (f" No layout was given for {' or '.join(missing)}, so "
                 f"{'its column is' if len(missing) == 1 else 'their columns are'} empty.")
    lines = [
        heading,
        "=" * len(heading),
        "",
        textwrap.fill(text, 100),
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 28 18 18 18 18",
        "",
        "   * - Cell",
        "     - Placed",
        "     - Used by change 1",
        "     - Used by change 2",
        "     - Left",
    ]
    for master in sorted(counts, key=lambda m: (m == "total", m)):
        counter = counts[master]
        label = "Total" if master == "total" else f"``{master}``"
        lines += [f"   * - {label}", f"     - {sum(counter.values())}", f"     - {column(counter, 'change 1')}",
                  f"     - {column(counter, 'change 2')}", f"     - {counter['idle']}"]
    both = counts["total"]["both changes"]
    if both:
        lines += ["", f"{both} spare {'cell is' if both == 1 else 'cells are'} used by both changes, "
                  "so the two cannot be built together."]
    open(path, "w").write("\n".join(lines) + "\n")


def tint(color, share):
    channels = [(color >> shift) & 0xff for shift in (16, 8, 0)]
    channels = [int(c + (255 - c) * share) for c in channels]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


def draw(path, design, masters, classes, spares, state, layouts, width, caption):
    canvas = Canvas()
    x0, y0, x1, y1 = design["die"]
    die_width = x1 - x0
    text_size = die_width / width * 15
    background = 0.72

    # logic in pale unit colours, spares on top
    palette = [(label, color) for label, _, color in UNITS + (CLOCK_TREE, REPAIR)]
    layers = {label: canvas.layer(tint(color, background)) for label, color in palette}
    for name, label in classes.items():
        if label in layers:
            canvas.box(layers[label], *outline(design["components"][name], masters))

    label_layer = draw_macros(canvas, design, masters, classes, text_size)

    cluster_layer = canvas.layer(STATES[0][1])
    places = collections.defaultdict(list)
    used = collections.defaultdict(collections.Counter)
    for name, spare in spares.items():
        box = outline(design["components"][name], masters)
        canvas.box(cluster_layer, *box)
        places[spare["cluster"]].append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
        if state[name] != "idle":
            used[spare["cluster"]][state[name]] += 1

    # one mark for each change at a cluster, with the number of its spares taken
    marks = {label: canvas.layer(color, 0x000000) for label, color in STATES[1:]}
    count_layer = canvas.layer(0x000000)
    for cluster, taken in sorted(used.items()):
        cx = sum(x for x, _ in places[cluster]) / len(places[cluster])
        cy = sum(y for _, y in places[cluster]) / len(places[cluster])
        for index, label in enumerate(sorted(taken)):
            mx = cx + (index - (len(taken) - 1) / 2) * MARK_UM * 1.15
            canvas.box(marks[label], mx - MARK_UM / 2, cy - MARK_UM / 2, mx + MARK_UM / 2, cy + MARK_UM / 2)
            if taken[label] > 1:
                canvas.text(count_layer, str(taken[label]), mx, cy, MARK_UM * 0.75, "center")

    die_layer = canvas.layer(0xffffff, 0x000000, hollow=True, width=2)
    canvas.box(die_layer, x0, y0, x1, y1)

    # legend: spare states, then the units behind them
    counts = collections.Counter(state.values())
    line = text_size * 1.9
    lx = x1 + die_width * 0.06
    ly = y1 - line
    entries = [("spare cluster", STATES[0][1], 0.0)]
    entries += [(f"used by {label} ({counts[label] if layouts.get(label, True) else 'no layout'})", color, 0.0)
                for label, color in STATES[1:] if label != "both changes" or counts[label]]
    entries += [(None, 0, 0)] + [(label, color, background) for label, color in palette]
    for label, color, share in entries:
        if label is None:
            ly -= line * 0.5
            continue
        swatch = canvas.layer(tint(color, share), 0x000000 if label.startswith("used") else tint(color, share))
        canvas.box(swatch, lx, ly - line * 0.35, lx + line * 0.7, ly + line * 0.35)
        canvas.text(label_layer, label, lx + line, ly, text_size)
        ly -= line
    for words in caption:
        ly -= line * 0.6
        canvas.text(label_layer, words, lx, ly, text_size * 0.8)

    view_box = db.DBox(x0 - die_width * 0.02, y0 - die_width * 0.02, x1 + die_width * 0.5, y1 + die_width * 0.02)
    return canvas.save(path, view_box, width)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--a", required=True, help="stepping A layout (DEF)")
    parser.add_argument("--b1", help="stepping B layout with change 1 alone (DEF)")
    parser.add_argument("--b2", help="stepping B layout with change 2 alone (DEF)")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--png")
    parser.add_argument("--table")
    parser.add_argument("--csv")
    parser.add_argument("--width", type=int, default=1100)
    parser.add_argument("--heading", default="Spare cells", help="the table's title")
    args = parser.parse_args()

    # every named layout must be there, before any work
    layouts = {"change 1": args.b1, "change 2": args.b2}
    for path in [args.a] + [p for p in layouts.values() if p]:
        if not os.path.isfile(path):
            raise Failure(f"no layout {path}")

    masters = read_lefs(args.lef)
    design = read_def(args.a)
    spares = read_spares(design, masters)
    idle = check_idle(design, masters, spares, connections(design))

    used = {change: used_spares(path, masters, spares, idle) if path else set() for change, path in layouts.items()}
    state = {}
    for name in spares:
        marks = [change for change in layouts if name in used[change]]
        state[name] = "both changes" if len(marks) == 2 else marks[0] if marks else "idle"

    if args.csv:
        write_csv(args.csv, spares, state)
    if args.table:
        write_table(args.table, spares, state, args.a, layouts, args.heading,
                    args.png or "doc/spare_map.png")
    if args.png:
        classes = classify(design, masters)
        caption = [f"stepping A: {os.path.basename(args.a)}"]
        caption += [f"{change}: {os.path.basename(path) if path else 'none'}" for change, path in layouts.items()]
        caption += ["drawn by scripts/spare_map.py"]
        height = draw(args.png, design, masters, classes, spares, state, layouts, args.width, caption)
        print(f"{args.png}: {args.width} x {height} px")

    counts = collections.Counter(state.values())
    clusters = len({spare["cluster"] for spare in spares.values()})
    print(f"{len(spares)} spare cells in {clusters} clusters: " + ", ".join(
        f"{counts[label]} {label}" for label, _ in STATES))
    for change, path in layouts.items():
        print(f"{change}: " + (f"{len(used[change])} spares used in {path}" if path else "no layout given"))
    if counts["both changes"]:
        print(f"spare_map: {counts['both changes']} spare cells used by both changes", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError, KeyError, ValueError, AttributeError) as error:
        print(f"spare_map: {type(error).__name__}: {error}", file=sys.stderr)
        sys.exit(1)
