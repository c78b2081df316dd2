#!/usr/bin/env python3
import argparse
import collections
import hashlib
import multiprocessing
import os
import sys
import time
import xml.etree.ElementTree as ElementTree
from concurrent import futures

import klayout.db as kdb

# Metal1 and everything above it, every purpose. Their layer numbers come from the
# kit's layer properties, and all other layers in either file are base layers.
METAL_STACK = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4",
               "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2")


class Failure(Exception):
    pass


def read_layer_names(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Failure(f"cannot read layer properties {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        source = (entry.findtext("source") or "").split("@")[0].strip()
        name = (entry.findtext("name") or "").strip()
        layer, _, datatype = source.partition("/")
        if name and layer.isdigit() and datatype.isdigit():
            names[(int(layer), int(datatype))] = name
    return names


def metal_layer_numbers(names):
    numbers = {}
    for (layer, _), name in names.items():
        numbers.setdefault(layer, set()).add(name.split(".")[0])
    missing = [metal for metal in METAL_STACK if not any(metal in found for found in numbers.values())]
    if missing:
        raise Failure(f"layer properties have no {', '.join(missing)}")
    metals = set()
    for layer, found in numbers.items():
        if found & set(METAL_STACK):
            if found - set(METAL_STACK):
                raise Failure(f"layer {layer} is named both {' and '.join(sorted(found))}")
            metals.add(layer)
    return metals


def read_gds(path):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failure(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Failure(f"{path} has {len(tops)} top cells, one is expected")
    return layout, tops[0]


def layer_keys(layout):
    return {(info.layer, info.datatype) for info in (layout.get_info(index) for index in layout.layer_indexes())}


# shapes and labels of every layer, counted as if the top cell were flattened
def flat_counts(layout, top):
    placements = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = placements.get(index, 0)
        if count == 0:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            placements[child] = placements.get(child, 0) + count * instance.size()
    shapes = collections.Counter()
    labels = collections.Counter()
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        key = (info.layer, info.datatype)
        for index, count in placements.items():
            cell_shapes = layout.cell(index).shapes(layer)
            shapes[key] += cell_shapes.size() * count
            labels[key] += sum(1 for _ in cell_shapes.each(kdb.Shapes.STexts)) * count
    return shapes, labels


# The hierarchical XOR of one layer gained little from more threads, so the layers are
# spread over processes, forked after both files are read so that they share the
# layouts. Each worker keeps one deep store, because the first XOR in a new store took
# about 20 s and later ones a few seconds.
LAYOUTS = None
STORE = None


def start_worker():
    global STORE
    STORE = kdb.DeepShapeStore()


def xor_layer(key):
    layout_a, top_a, layout_b, top_b = LAYOUTS
    begin = time.time()
    store = STORE
    region_a = kdb.Region(layout_a.begin_shapes(top_a, layout_a.find_layer(*key)), store)
    region_b = kdb.Region(layout_b.begin_shapes(top_b, layout_b.find_layer(*key)), store)
    difference = region_a ^ region_b
    count = 0
    if not difference.is_empty():
        difference.flatten()
        count = difference.merged().count()
    return key, count, time.time() - begin


# Labels are compared as flat multisets of (string, x, y). Flattening every label takes
# minutes on the SRAM macros, so placements of cells whose labels hash the same in both
# files cancel first, a cell that changed in place is compared one level down, and only
# what is left over is flattened.
def label_hashes(layout, top):
    hashes = {}
    for index in layout.each_cell_bottom_up():
        if index == top.cell_index():
            continue
        cell = layout.cell(index)
        lines = []
        for layer in layout.layer_indexes():
            info = layout.get_info(layer)
            for shape in cell.shapes(layer).each(kdb.Shapes.STexts):
                text = shape.text
                lines.append(f"{info.layer}/{info.datatype} {text.x} {text.y} {text.string}")
        for instance in cell.each_inst():
            child = hashes[instance.cell_index]
            if child:
                lines.append(f"{child} {instance.cplx_trans} {instance.a} {instance.b} {instance.na} {instance.nb}")
        hashes[index] = hashlib.sha256("\n".join(sorted(lines)).encode()).hexdigest() if lines else ""
    return hashes


def own_labels(tally, layout, cell, weight):
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        for shape in cell.shapes(layer).each(kdb.Shapes.STexts):
            text = shape.text
            tally[(info.layer, info.datatype, text.string, text.x, text.y)] += weight


def all_labels(tally, layout, index, trans, weight):
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        shapes = layout.begin_shapes(index, layer)
        shapes.shape_flags = kdb.Shapes.STexts
        for item in shapes.each():
            text = item.shape().text.transformed(trans * item.trans())
            tally[(info.layer, info.datatype, text.string, text.x, text.y)] += weight


def labelled_children(layout, cell, hashes):
    placements = collections.Counter()
    where = {}
    for instance in cell.each_inst():
        child = instance.cell_index
        if not hashes[child]:
            continue
        for trans in instance.cell_inst.each_cplx_trans():
            key = (hashes[child], str(trans))
            placements[key] += 1
            where[key] = (child, trans)
    return placements, where


class LabelComparison:
    def __init__(self, layout_a, top_a, layout_b, top_b):
        self.layouts = (layout_a, layout_b)
        self.hashes = (label_hashes(layout_a, top_a), label_hashes(layout_b, top_b))
        self.known = {}

    # labels of cell A less those of cell B, in their own coordinates
    def difference(self, index_a, index_b):
        if (index_a, index_b) in self.known:
            return self.known[(index_a, index_b)]
        layout_a, layout_b = self.layouts
        cell_a, cell_b = layout_a.cell(index_a), layout_b.cell(index_b)
        tally = collections.Counter()
        own_labels(tally, layout_a, cell_a, 1)
        own_labels(tally, layout_b, cell_b, -1)
        placements_a, where_a = labelled_children(layout_a, cell_a, self.hashes[0])
        placements_b, where_b = labelled_children(layout_b, cell_b, self.hashes[1])
        only_a = placements_a - placements_b
        only_b = placements_b - placements_a

        # same cell name at the same place in both
        in_b = {(layout_b.cell(where_b[key][0]).name, key[1]): key for key in only_b}
        for key in list(only_a):
            child_a, trans = where_a[key]
            match = in_b.get((layout_a.cell(child_a).name, key[1]))
            if match is None or not only_b[match]:
                continue
            pairs = min(only_a[key], only_b[match])
            for (layer, datatype, string, x, y), weight in self.difference(child_a, where_b[match][0]).items():
                point = trans * kdb.Point(x, y)
                tally[(layer, datatype, string, point.x, point.y)] += weight * pairs
            only_a[key] -= pairs
            only_b[match] -= pairs

        for layout, only, where, sign in ((layout_a, only_a, where_a, 1), (layout_b, only_b, where_b, -1)):
            for key, count in only.items():
                if count > 0:
                    child, trans = where[key]
                    all_labels(tally, layout, child, trans, sign * count)

        tally = collections.Counter({key: weight for key, weight in tally.items() if weight})
        self.known[(index_a, index_b)] = tally
        return tally


def label_differences(layout_a, top_a, layout_b, top_b):
    comparison = LabelComparison(layout_a, top_a, layout_b, top_b)
    differences = collections.Counter()
    for (layer, datatype, *_), weight in comparison.difference(top_a.cell_index(), top_b.cell_index()).items():
        differences[(layer, datatype)] += abs(weight)
    return differences


def compare(arguments):
    start = time.time()
    names = read_layer_names(arguments.layer_properties)
    metals = metal_layer_numbers(names)
    for path in (arguments.gds_a, arguments.gds_b):
        if not os.path.isfile(path):
            raise Failure(f"cannot read {path}: no such file")

    layout_a, top_a = read_gds(arguments.gds_a)
    layout_b, top_b = read_gds(arguments.gds_b)
    if top_a.name != top_b.name:
        raise Failure(f"top cells differ: {top_a.name} in {arguments.gds_a}, {top_b.name} in {arguments.gds_b}")
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        raise Failure(f"database units differ: {layout_a.dbu} and {layout_b.dbu} um")
    print(f"read both files in {time.time() - start:.1f} s, top cell {top_a.name}")

    keys = sorted(layer_keys(layout_a) | layer_keys(layout_b))
    shapes_a, labels_a = flat_counts(layout_a, top_a)
    shapes_b, labels_b = flat_counts(layout_b, top_b)

    # polygons
    for key in keys:
        layout_a.layer(*key)
        layout_b.layer(*key)
    global LAYOUTS
    LAYOUTS = (layout_a, top_a, layout_b, top_b)
    begin = time.time()
    polygons = {}
    # layers with the most routing at the top level take longest, so they go first
    routing = {key: top_a.shapes(layout_a.find_layer(*key)).size() for key in keys}
    order = sorted(keys, key=lambda key: -routing[key])
    context = multiprocessing.get_context("fork")
    with futures.ProcessPoolExecutor(arguments.jobs, mp_context=context, initializer=start_worker) as pool:
        for job in futures.as_completed([pool.submit(xor_layer, key) for key in order]):
            key, count, seconds = job.result()
            polygons[key] = count
            print(f"xor {key[0]}/{key[1]}: {count} polygons, {seconds:.1f} s", flush=True)
    print(f"xor of {len(keys)} layers in {time.time() - begin:.1f} s")

    # labels
    begin = time.time()
    labels = label_differences(layout_a, top_a, layout_b, top_b)
    print(f"labels: {sum(labels.values())} differ, {time.time() - begin:.1f} s")

    rows = []
    for key in keys:
        name = names.get(key, "-")
        kind = "metal" if key[0] in metals else "base"
        method = "xor, labels" if labels_a[key] or labels_b[key] else "xor"
        rows.append((key, name, kind, method, shapes_a[key], shapes_b[key], polygons[key] + labels[key]))
    return rows, time.time() - start


def write_report(path, arguments, rows, elapsed):
    header = ("layer", "datatype", "name", "class", "compared", "shapes A", "shapes B", "differing")
    table = [header] + [(str(key[0]), str(key[1]), name, kind, method, str(count_a), str(count_b), str(different))
                        for key, name, kind, method, count_a, count_b, different in rows]
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    base = [f"{name} {key[0]}/{key[1]}" for key, name, kind, _, _, _, different in rows if kind == "base" and different]
    metal = [f"{name} {key[0]}/{key[1]}" for key, name, kind, _, _, _, different in rows if kind == "metal" and different]
    lines = [f"A: {arguments.gds_a}", f"B: {arguments.gds_b}", ""]
    for row in table:
        lines.append("  ".join(cell.rjust(width) if column in (0, 1, 5, 6, 7) else cell.ljust(width)
                               for column, (cell, width) in enumerate(zip(row, widths))).rstrip())
    lines += ["",
              f"layers compared: {len(rows)}, {sum(1 for row in rows if row[2] == 'base')} base",
              f"base layers differing: {', '.join(base) or 'none'}",
              f"metal layers differing: {', '.join(metal) or 'none'}",
              f"time: {elapsed:.1f} s",
              "LAYERS FAIL" if base else "LAYERS PASS"]
    text = "\n".join(lines) + "\n"
    with open(path, "w") as report:
        report.write(text)
    print(text, end="")
    return not base


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds_a")
    parser.add_argument("gds_b")
    parser.add_argument("--report", required=True)
    parser.add_argument("--layer-properties", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    # a report left from an earlier run must not stand for this one
    if os.path.exists(arguments.report):
        os.remove(arguments.report)

    try:
        rows, elapsed = compare(arguments)
    except Failure as error:
        print(f"cannot compare: {error}", file=sys.stderr)
        print("LAYERS FAIL")
        return 1
    return 0 if write_report(arguments.report, arguments, rows, elapsed) else 1


if __name__ == "__main__":
    sys.exit(main())
