#!/usr/bin/env python3
"""Layer density of a routed GDS: each layer's global density over the die, and its
density in every 800 x 800 um window, placed as the kit's density rules place them
(a 400 um step from the die's lower left corner, with a last row and column that end on
the die's top and right edges). It also gives each layer's density over the SRAM
macros and beside them, and the area where fill could go: farther than the kit's fill
spacing from drawn shapes (MnFil.c, TM1Fil.c; for Activ and GatPoly also from contacts,
gates and wells: AFil.c, AFil.c1, AFil.d, GFil.d, GFil.e) and wide enough for the kit's
least fill (MnFil.a1, AFil.a1, GFil.b, TM1Fil.a).

The die is cut into tiles at every window edge (at most 200 um wide), each read with a
margin around it, so that memory stays small. It reports figures and judges no rule: sign-off's density deck does that. It fails
(exit 1) where the figures cannot be trusted: an unreadable GDS, a top cell whose extent
is not the DEF's die, a layer that the block draws with no shapes, or a window outside
the die.

    python3 scripts/density_windows.py --gds build/flow/final.gds --def build/flow/final.def \
        --label "release 3.1 stepping A" --csv OUT.csv [--against build/eco/both/flow/final.gds]

With --against, it also gives the area of each layer's shapes that are in one GDS and not
in the other (a stepping B against its stepping A): no global or window density can move
by more than that area over the die's or the smallest window's area.
"""
import argparse
import csv
import re
import sys

import klayout.db as db

# name, (layer, datatype) shapes that count, shapes taken away, whether the block draws it,
# the kit's least fill width (um), the shapes that fill keeps away from with the distance
# (um), and the rules that give them
ACTIV = ((1, 0), (1, 20), (1, 22))
GATPOLY = ((5, 0), (5, 22))
CONT = ((6, 0),)
NWELL = ((31, 0),)
PSD = ((14, 0),)
NSD_BLOCK = ((7, 21),)
SALBLOCK = ((28, 0),)
LAYERS = (
    ("Activ", ACTIV, (), True, 1.0, ((ACTIV, 0.42), (CONT + GATPOLY, 1.1), (NWELL, 1.0)),
     "AFil.a1, AFil.c1, AFil.c, AFil.d"),
    ("GatPoly", GATPOLY, (), True, 0.7,
     ((ACTIV + GATPOLY + CONT + PSD + NSD_BLOCK + SALBLOCK, 1.1), (NWELL, 1.1)), "GFil.b, GFil.d, GFil.e"),
    ("Metal1", ((8, 0), (8, 22)), ((8, 24),), True, 1.0, ((((8, 0), (8, 22)), 0.42),), "M1Fil.a1, M1Fil.c"),
    ("Metal2", ((10, 0), (10, 22)), ((10, 24),), True, 1.0, ((((10, 0), (10, 22)), 0.42),), "M2Fil.a1, M2Fil.c"),
    ("Metal3", ((30, 0), (30, 22)), ((30, 24),), True, 1.0, ((((30, 0), (30, 22)), 0.42),), "M3Fil.a1, M3Fil.c"),
    ("Metal4", ((50, 0), (50, 22)), ((50, 24),), True, 1.0, ((((50, 0), (50, 22)), 0.42),), "M4Fil.a1, M4Fil.c"),
    ("Metal5", ((67, 0), (67, 22)), ((67, 24),), True, 1.0, ((((67, 0), (67, 22)), 0.42),), "M5Fil.a1, M5Fil.c"),
    ("TopMetal1", ((126, 0), (126, 22)), ((126, 24),), True, 5.0, ((((126, 0), (126, 22)), 3.0),),
     "TM1Fil.a, TM1Fil.c"),
    ("TopMetal2", ((134, 0), (134, 22)), ((134, 24),), False, 5.0, ((((134, 0), (134, 22)), 3.0),),
     "TM2Fil.a, TM2Fil.c"),
)
WINDOW_UM = 800.0
STEP_UM = 400.0
MACRO_CELL = re.compile(r"RM_IHPSG13_1P_\d+x\d+_c2_bm_bist$")


class Failure(Exception):
    pass


def die_of(def_path):
    units = None
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                if units is None:
                    raise Failure(f"{def_path}: DIEAREA comes before UNITS")
                return [int(value) / units for value in match.groups()]
    raise Failure(f"{def_path}: no DIEAREA")


def positions(low, length):
    """Window starts along one axis, as the kit's density rules step them."""
    if length <= WINDOW_UM:
        return [low]
    count = 1 + int((length - WINDOW_UM) // STEP_UM)
    starts = [low + index * STEP_UM for index in range(count)]
    if length > WINDOW_UM + (count - 1) * STEP_UM + 1e-6:
        starts.append(low + length - WINDOW_UM)
    return starts


def windows(die):
    x1, y1, x2, y2 = die
    boxes = []
    for x in positions(x1, x2 - x1):
        for y in positions(y1, y2 - y1):
            box = (x, y, min(x + WINDOW_UM, x2), min(y + WINDOW_UM, y2))
            if box[0] < x1 - 1e-6 or box[1] < y1 - 1e-6 or box[2] > x2 + 1e-6 or box[3] > y2 + 1e-6:
                raise Failure(f"window {box} leaves the die {die}")
            boxes.append(box)
    return boxes


TILE_UM = 200.0


def cuts(low, high, starts):
    """Tile edges along one axis: every window edge, with no tile wider than TILE_UM."""
    edges = sorted({low, high} | set(starts) | {min(start + WINDOW_UM, high) for start in starts})
    out = [edges[0]]
    for edge in edges[1:]:
        pieces = max(1, int(-(-(edge - out[-1]) // TILE_UM)))
        step = (edge - out[-1]) / pieces
        base = out[-1]
        out += [base + step * (index + 1) for index in range(pieces - 1)] + [edge]
    return out


def region_of(layout, top, pairs, box=None):
    region = db.Region()
    for layer, datatype in pairs:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        if box is None:
            region.insert(db.Region(top.begin_shapes_rec(index)))
        else:
            region.insert(db.Region(top.begin_shapes_rec_touching(index, box)))
    return region.merged()


def box_region(layout, box):
    return db.Region(db.DBox(*box).to_itype(layout.dbu))


def percent(part, whole):
    return 100.0 * part / whole


def read_top(gds):
    layout = db.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        raise Failure(f"{gds}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Failure(f"{gds}: {len(tops)} top cells")
    return layout, tops[0]


def measure(gds, def_path, against=None):
    layout, top = read_top(gds)
    other = None
    if against:
        other = read_top(against)
        if other[0].dbu != layout.dbu or other[1].bbox() != top.bbox():
            raise Failure(f"{against}: not the same die as {gds}")
    die = die_of(def_path)
    extent = top.dbbox()
    got = [extent.left, extent.bottom, extent.right, extent.top]
    if any(abs(a - b) > 0.001 for a, b in zip(got, die)):
        raise Failure(f"{gds}: top cell {top.name} spans {got}, the DEF's die is {die}")
    dbu = layout.dbu
    um2 = dbu * dbu
    chip_area = box_region(layout, die).area() * um2
    macros = db.Region()
    for instance in top.each_inst():
        if MACRO_CELL.match(instance.cell.name):
            macros.insert(instance.bbox())
    macros.merge()
    if macros.is_empty():
        raise Failure(f"{gds}: no SRAM macro instance in {top.name}")
    macro_area = macros.area() * um2
    boxes = windows(die)
    xs = cuts(die[0], die[2], [box[0] for box in boxes])
    ys = cuts(die[1], die[3], [box[1] for box in boxes])
    tiles = [(x0, y0, x1, y1) for x0, x1 in zip(xs, xs[1:]) for y0, y1 in zip(ys, ys[1:])]
    rows = []
    for name, pairs, taken, drawn, fill_width, keeps, rules in LAYERS:
        halo = max(distance for _, distance in keeps) + fill_width
        # per tile: layer area, over the macros, free area, free over the macros
        figures = {}
        for tile in tiles:
            tile_region = box_region(layout, tile)
            grown = (tile[0] - halo, tile[1] - halo, tile[2] + halo, tile[3] + halo)
            grown_box = db.DBox(*grown).to_itype(dbu)
            shapes = region_of(layout, top, pairs, grown_box)
            if taken:
                shapes = shapes - region_of(layout, top, taken, grown_box)
            inside = shapes & tile_region
            blocked = db.Region()
            for keep_pairs, distance in keeps:
                blocked.insert(region_of(layout, top, keep_pairs, grown_box).sized(int(round(distance / dbu))))
            half = int(round(fill_width / dbu / 2))
            free = ((db.Region(grown_box) - blocked).sized(-half).sized(half)) & tile_region
            tile_macros = macros & tile_region
            changed = 0.0
            if other:
                theirs = region_of(other[0], other[1], pairs, grown_box)
                if taken:
                    theirs = theirs - region_of(other[0], other[1], taken, grown_box)
                changed = ((shapes ^ theirs) & tile_region).area() * um2
            figures[tile] = (inside.area() * um2, (inside & tile_macros).area() * um2,
                             free.area() * um2, (free & tile_macros).area() * um2, changed)
        area = sum(value[0] for value in figures.values())
        if drawn and area == 0:
            raise Failure(f"{gds}: {name} has no shapes")
        window_figures = []
        for box in boxes:
            parts = [value for tile, value in figures.items()
                     if tile[0] >= box[0] - 1e-6 and tile[2] <= box[2] + 1e-6
                     and tile[1] >= box[1] - 1e-6 and tile[3] <= box[3] + 1e-6]
            window_area = (box[2] - box[0]) * (box[3] - box[1])
            covered = sum((tile[2] - tile[0]) * (tile[3] - tile[1]) for tile in figures
                          if tile[0] >= box[0] - 1e-6 and tile[2] <= box[2] + 1e-6
                          and tile[1] >= box[1] - 1e-6 and tile[3] <= box[3] + 1e-6)
            if window_area <= 0 or abs(covered - window_area) > 1e-3 * window_area:
                raise Failure(f"window {box}: its tiles cover {covered:.1f} of {window_area:.1f} um2")
            window_figures.append((percent(sum(part[0] for part in parts), window_area), box,
                                   percent(sum(part[2] for part in parts), window_area)))
        low = min(window_figures)
        high = max(window_figures)
        over = sum(value[1] for value in figures.values())
        free_area = sum(value[2] for value in figures.values())
        free_over = sum(value[3] for value in figures.values())
        beside_area = chip_area - macro_area
        changed = sum(value[4] for value in figures.values())
        smallest = min((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)
        rows.append({
            "layer": name,
            "global_pct": percent(area, chip_area),
            "window_min_pct": low[0],
            "window_min_box": "%.1f %.1f %.1f %.1f" % low[1],
            "window_min_free_pct": low[2],
            "window_max_pct": high[0],
            "window_max_box": "%.1f %.1f %.1f %.1f" % high[1],
            "over_macros_pct": percent(over, macro_area),
            "beside_macros_pct": percent(area - over, beside_area),
            "free_pct": percent(free_area, chip_area),
            "free_over_macros_pct": percent(free_over, macro_area),
            "free_beside_macros_pct": percent(free_area - free_over, beside_area),
            "fill_rules": rules,
        })
        if other:
            # shapes in one layout and not the other: no density moves by more than their area
            rows[-1]["changed_um2"] = changed
            rows[-1]["changed_global_pct"] = percent(changed, chip_area)
            rows[-1]["changed_window_pct"] = percent(changed, smallest)
    return {"top": top.name, "die": die, "chip_area": chip_area, "macro_area": macro_area,
            "windows": len(boxes), "tiles": len(tiles)}, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--against", help="another GDS of the same die (a stepping B): the area of "
                        "shapes that differ on each layer, which bounds how far any density can move")
    args = parser.parse_args()
    try:
        head, rows = measure(args.gds, args.def_path, args.against)
    except (Failure, OSError) as error:
        print(f"density_windows: FAIL: {error}", file=sys.stderr)
        return 1
    with open(args.csv, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=["label"] + list(rows[0]))
        writer.writeheader()
        for row in rows:
            writer.writerow({"label": args.label, **{k: (f"{v:.2f}" if isinstance(v, float) else v)
                                                      for k, v in row.items()}})
    print(f"{args.label}: {head['top']}, die {head['die']}, {head['chip_area'] / 1e6:.3f} mm2, "
          f"macros {100 * head['macro_area'] / head['chip_area']:.1f}% of it, {head['windows']} windows, "
          f"{head['tiles']} tiles")
    print(f"{'layer':10} {'global':>7} {'least window':>13} {'(free)':>7} {'greatest':>9} {'over macros':>12} "
          f"{'beside':>7} {'free':>6}")
    for row in rows:
        print(f"{row['layer']:10} {row['global_pct']:6.2f}% {row['window_min_pct']:12.2f}% "
              f"{row['window_min_free_pct']:6.1f}% "
              f"{row['window_max_pct']:8.2f}% {row['over_macros_pct']:11.2f}% {row['beside_macros_pct']:6.2f}% "
              f"{row['free_pct']:5.1f}% ({row['free_over_macros_pct']:.1f}% over macros, "
              f"{row['free_beside_macros_pct']:.1f}% beside)"
              + (f", differs from {args.against} by {row['changed_um2']:.1f} um2: at most "
                 f"{row['changed_global_pct']:.4f}% global, {row['changed_window_pct']:.4f}% in a window"
                 if args.against else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
