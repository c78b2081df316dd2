#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys


class Failure(Exception):
    pass


def tcl_words(text):
    """Splits a Tcl list into words, braces nesting."""
    words, word, depth, i = [], "", 0, 0
    while i < len(text):
        c = text[i]
        if c == "{":
            if depth:
                word += c
            depth += 1
        elif c == "}":
            depth -= 1
            if depth < 0:
                raise Failure("unbalanced braces in a setting")
            if depth:
                word += c
            else:
                words.append(word)
                word = None
        elif c.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            if word is None:
                raise Failure("text right after a closing brace in a setting")
            word += c
        if word is None:
            word = ""
        i += 1
    if depth:
        raise Failure("unbalanced braces in a setting")
    if word:
        words.append(word)
    return words


def read_settings(folder):
    """The 'set NAME VALUE' lines of every settings file; anything else is refused."""
    settings = {}
    for name in sorted(os.listdir(folder)):
        if not name.endswith(".tcl"):
            continue
        text = open(os.path.join(folder, name)).read()
        statement = ""
        for line in text.splitlines():
            if not statement and (not line.strip() or line.strip().startswith("#")):
                continue
            statement += line + "\n"
            if statement.count("{") != statement.count("}"):
                continue
            words = tcl_words(statement)
            statement = ""
            if len(words) != 3 or words[0] != "set":
                raise Failure(f"{name}: not a plain setting: {' '.join(words)[:60]}")
            settings[words[1]] = words[2]
        if statement:
            raise Failure(f"{name}: unfinished setting")
    return settings


def unescape(name):
    return name.replace("\\", "")


def read_lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "CLASS":
                classes[macro] = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, classes


def def_sections(text):
    sections = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS)\s+\d+\s*;(.*?)^END \1", text, re.S | re.M):
        sections[match.group(1)] = [s.strip() for s in match.group(2).split(";") if s.strip()]
    return sections


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count, lines, step_x, step_y = match.groups()
        rows.append((int(x) / units, int(y) / units, int(count) * int(step_x) / units, int(lines)))
    sections = def_sections(text)
    for needed in ("COMPONENTS", "PINS", "NETS"):
        if needed not in sections:
            raise Failure(f"{path}: no {needed} section")
    components = {}
    for statement in sections["COMPONENTS"]:
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement, re.S)
        if not match:
            raise Failure(f"unplaced or unread component: {statement[:80]}")
        name, master, status, x, y, orient = match.groups()
        components[unescape(name)] = (master, int(x) / units, int(y) / units, orient)
    pins = {}
    for statement in sections["PINS"]:
        name = unescape(statement.split()[1])
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        pins[name] = {
            "layer": layer.group(1) if layer else None,
            "place": (int(place.group(1)) / units, int(place.group(2)) / units) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    nets = {}
    for statement in sections["NETS"]:
        name = unescape(statement.split()[1])
        nets[name] = [(unescape(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)]
    special_layers = set(re.findall(r"(?:NEW|ROUTED|FIXED)\s+(\w+)\s+\d+", "\n".join(sections.get("SPECIALNETS", []))))
    net_layers = set(re.findall(r"(?:NEW|ROUTED|FIXED)\s+(\w+)\s", "\n".join(sections["NETS"])))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "layers": special_layers | net_layers}


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", action="append", required=True,
                        help="a settings folder; a later one overrides the settings it names")
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    results = []

    def report(name, passed, detail):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")

    settings = {}
    for folder in args.settings:
        settings.update(read_settings(folder))
    if not args.lef:
        raise Failure("no LEF given")
    lefs = args.lef
    sizes, classes = read_lef_sizes(lefs)
    design = read_def(args.def_file)
    components = design["components"]

    def box(name):
        master, x, y, orient = components[name]
        if master not in sizes:
            raise Failure(f"no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + width, y + height)

    macros = {n: c for n, c in components.items() if classes.get(c[0]) == "BLOCK"}
    cells = {n: c for n, c in components.items() if classes.get(c[0]) == "CORE"}
    fill = [p for p in tcl_words(settings.get("fill_cells", ""))]
    cells = {n: c for n, c in cells.items() if not any(fnmatch.fnmatchcase(c[0], p) for p in fill)}
    unknown = [c[0] for c in components.values() if c[0] not in classes]
    if unknown:
        raise Failure(f"masters without LEF: {sorted(set(unknown))[:5]}")

    # macro orientation
    queue = sorted(n for n, c in macros.items() if c[0] == settings["queue_macro"])
    tables = sorted(n for n, c in macros.items() if c[0] == settings["table_macro"])
    turned = [f"{n} {c[3]}" for n, c in macros.items() if c[3] not in ("N", "FS")]
    report("macro orientation", len(macros) == 12 and not turned,
           f"{len(macros)} macros, " + (", ".join(turned) if turned else "all R0 or MX"))

    # utilization over the rows, which the keep-outs have already cut
    halo = float(settings["macro_halo"])
    row_boxes = [(x, y, x + w, y + float(settings["row_height"]) * lines) for x, y, w, lines in design["rows"]]
    free = sum((b[2] - b[0]) * (b[3] - b[1]) for b in row_boxes)
    area = {n: (sizes[c[0]][0] * sizes[c[0]][1]) for n, c in cells.items()}
    used = sum(area.values())
    low, high = (float(v) for v in tcl_words(settings["utilization_range"]))
    utilization = used / free if free else 0.0
    report("utilization", low <= utilization <= high,
           f"{utilization:.3f} ({used:.0f} um2 of cells over {free:.0f} um2 of rows, allowed {low} to {high})")

    # keep-outs
    intruders = []
    for name in cells:
        cell = box(name)
        for macro in macros:
            m = box(macro)
            keep_out = (m[0] - halo, m[1] - halo, m[2] + halo, m[3] + halo)
            if overlap(cell, keep_out) > 1e-6:
                intruders.append(name)
                break
    report("macro keep-outs", not intruders,
           f"{len(intruders)} cells within {halo} um of a macro" + (f", such as {intruders[0]}" if intruders else ""))

    # zones
    die = design["die"]
    margin = float(settings["core_margin"])
    column = [box(n) for n in queue]
    table_boxes = [box(n) for n in tables]
    if not column or not table_boxes:
        raise Failure("no queue or table macros to draw the zones from")
    edges = {
        "core_w": die[0] + margin, "core_s": die[1] + margin,
        "core_e": die[2] - margin, "core_n": die[3] - margin,
        "col_w": min(b[0] for b in column), "col_e": max(b[2] for b in column),
        "col_s": min(b[1] for b in column), "col_n": max(b[3] for b in column),
        "tab_w": min(b[0] for b in table_boxes), "tab_e": max(b[2] for b in table_boxes),
    }
    zones = tcl_words(settings["zones"])
    zone_limits = dict.fromkeys(zones[0::2], float(settings["zone_density_max"]))
    overrides = tcl_words(settings.get("zone_density_own", ""))
    for zone, limit in zip(overrides[0::2], overrides[1::2]):
        if zone not in zone_limits:
            raise Failure(f"zone_density_own names no zone {zone}")
        zone_limits[zone] = float(limit)
    centres = {n: ((box(n)[0] + box(n)[2]) / 2, (box(n)[1] + box(n)[3]) / 2) for n in cells}
    for zone, corners in zip(zones[0::2], zones[1::2]):
        x0, y0, x1, y1 = (edges[e] for e in tcl_words(corners))
        rect = (x0, y0, x1, y1)
        zone_free = sum(overlap(rect, r) for r in row_boxes)
        zone_used = sum(area[n] for n, (x, y) in centres.items() if x0 <= x < x1 and y0 <= y < y1)
        density = zone_used / zone_free if zone_free else 0.0
        report(f"zone {zone}", zone_free > 0 and density <= zone_limits[zone],
               f"density {density:.3f} ({zone_used:.0f} of {zone_free:.0f} um2, limit {zone_limits[zone]})")

    # pins: sides and order
    pins = design["pins"]
    signal_pins = {n: p for n, p in pins.items() if p["use"] not in ("POWER", "GROUND")}
    unplaced = [n for n, p in signal_pins.items() if p["place"] is None]

    def side(pin):
        x, y = signal_pins[pin]["place"]
        gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        return min(gaps, key=gaps.get)

    expected = {}
    for name in signal_pins:
        base = name.split("[")[0]
        if base in tcl_words(settings["west_pins"]) or base == "queue_ready":
            expected[name] = "west"
        elif base in tcl_words(settings["east_pins"]):
            expected[name] = "east"
        else:
            expected[name] = "north"
    wrong = [f"{n} on {side(n)}" for n in signal_pins if n not in unplaced and side(n) != expected[n]]
    report("pin sides", not unplaced and not wrong,
           f"{len(signal_pins)} pins" + (f", unplaced {unplaced[:3]}" if unplaced else "") + (f", {wrong[:3]}" if wrong else ""))

    def port_of(name):
        base, index = re.match(r"(\w+)\[(\d+)\]", name).groups()
        return int(index) // 16 if base.endswith("_data") else int(index)

    order_faults = []
    for edge, names in (("west", tcl_words(settings["west_pins"])), ("east", tcl_words(settings["east_pins"]))):
        groups = {}
        for name in signal_pins:
            if name.split("[")[0] in names and "[" in name:
                groups.setdefault(port_of(name), []).append(signal_pins[name]["place"][1])
        for port in range(15):
            if port in groups and port + 1 in groups and min(groups[port]) <= max(groups[port + 1]):
                order_faults.append(f"{edge} port {port} not north of port {port + 1}")
        if edge == "west" and "queue_ready" in signal_pins and 7 in groups and 8 in groups:
            y = signal_pins["queue_ready"]["place"][1]
            if not max(groups[8]) < y < min(groups[7]):
                order_faults.append("queue_ready not between ports 7 and 8")
    report("pin order", not order_faults, "; ".join(order_faults) or "ports in order, port 0 at the north end")

    # scan chains from scan_in[i] to scan_out[i]
    scan_pins = dict(zip(*[iter(tcl_words(settings["scan_pins"]))] * 2))
    twins = set(tcl_words(settings["scan_twin"])[1::2])
    flops = {n for n, c in cells.items() if c[0] in twins}
    net_of, members = {}, design["nets"]
    for net, terms in members.items():
        for term in terms:
            net_of[term] = net
    # repair may put buffers and inverter pairs between a register and the next scan input
    passing = {}
    for pattern, pin_text in zip(*[iter(tcl_words(settings["chain_buffers"]))] * 2):
        entry, exit, inverting = tcl_words(pin_text)
        for name, cell in cells.items():
            if fnmatch.fnmatchcase(cell[0], pattern):
                passing[name] = (entry, exit, inverting == "inverting")

    def next_stop(net, chain):
        """The scan inputs and chain end that a register's output reaches, with the inversion on the way."""
        stops, nets, seen = [], [(net, False)], set()
        while nets:
            net, inverted = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in members[net]:
                if inst == "PIN" and pin == f"scan_out[{chain}]":
                    stops.append(("end", None, inverted))
                elif inst in flops and pin == scan_pins["scan_data"]:
                    stops.append(("flop", inst, inverted))
                elif inst in passing and pin == passing[inst][0]:
                    following = net_of.get((inst, passing[inst][1]))
                    if following:
                        nets.append((following, inverted != passing[inst][2]))
        return stops

    reached, chain_faults, lengths = set(), [], []
    sync_first = settings["reset_sync_first"]
    for chain in range(int(settings["chain_count"])):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        length, last, complete = 0, None, False
        while net is not None:
            stops = next_stop(net, chain)
            if len(stops) == 1 and stops[0][2]:
                chain_faults.append(f"chain {chain} inverts after {length} registers")
            if stops and stops[0][0] == "end" and len(stops) == 1 and length:
                complete = True
                break
            if len(stops) != 1 or stops[0][0] != "flop" or stops[0][1] in reached:
                break
            last = stops[0][1]
            reached.add(last)
            length += 1
            net = net_of.get((last, scan_pins["output"]))
        if not complete:
            chain_faults.append(f"chain {chain} broken after {length} registers")
        elif fnmatch.fnmatchcase(last, sync_first):
            chain_faults.append(f"chain {chain} ends on the reset synchroniser's first stage")
        lengths.append(length)
    missing = len(flops - reached)
    if missing:
        chain_faults.append(f"{missing} scan registers in no chain")
    report("scan chains", not chain_faults,
           "; ".join(chain_faults) or f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} registers")

    # routing layers
    allowed = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
    forbidden = set(tcl_words(settings["forbidden_layers"]))
    layer_faults = []
    for key in ("signal_layer_bottom", "signal_layer_top", "routing_layer_bottom", "routing_layer_top"):
        if settings[key] not in allowed:
            layer_faults.append(f"{key} is {settings[key]}")
    if "TopMetal2" not in forbidden:
        layer_faults.append("TopMetal2 is not kept out")
    used_forbidden = (design["layers"] | {p["layer"] for p in pins.values() if p["layer"]}) & {"TopMetal2"}
    if used_forbidden:
        layer_faults.append("the layout uses TopMetal2")
    report("routing layers", not layer_faults,
           "; ".join(layer_faults) or f"signals on {settings['routing_layer_bottom']} to {settings['routing_layer_top']}, TopMetal2 unused")

    # stepping B hooks
    hooks = tcl_words(settings["hook_registers"])
    short = []
    for hook, entry in zip(hooks[0::2], hooks[1::2]):
        pattern, count = tcl_words(entry)
        found = sum(1 for n in flops if fnmatch.fnmatchcase(n, pattern))
        if found < int(count):
            short.append(f"{hook} {found} of {count}")
    report("hook registers", not short,
           f"{len(hooks) // 2} kinds" + (f", short: {'; '.join(short)}" if short else " all present"))

    return 0 if all(results) else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, KeyError, ValueError, AttributeError, OSError) as error:
        print(f"FAIL check_placement could not run: {type(error).__name__}: {error}")
        sys.exit(2)
