#!/usr/bin/env python3
import argparse
import os
import shutil
import sys

import klayout.db as kdb

SITE_UM = 0.48
SITES_MOVED = 3
NOT_LOGIC = ("sg13g2_fill_", "sg13g2_decap_", "sg13g2_antennanp", "sg13g2_tiehi", "sg13g2_tielo")
TEXT_LAYER = (63, 0)
BOUNDARY_LAYER = (189, 4)


def logic_instance_near_center(layout, top):
    center = top.bbox().center()
    best = None
    for instance in top.each_inst():
        name = instance.cell.name
        if not name.startswith("sg13g2_") or name.startswith(NOT_LOGIC):
            continue
        distance = instance.bbox().center().distance(center)
        if best is None or distance < best[0]:
            best = (distance, instance)
    if best is None:
        sys.exit("no standard cell instance found")
    return best[1]


def free_spot(layout, top, layer, shape):
    center = top.dbbox().center()
    for step in range(200):
        for corner in (kdb.DPoint(center.x + step * 5.0, center.y), kdb.DPoint(center.x, center.y + step * 5.0)):
            box = shape.moved(corner - kdb.DPoint(0, 0))
            search = box.enlarged(0.5, 0.5).to_itype(layout.dbu)
            if kdb.RecursiveShapeIterator(layout, top, layer, search, True).at_end():
                return box
    sys.exit("no free spot for the added rectangle")


def free_spot_in_cell(layout, cell, layer, shape):
    boundary = layout.find_layer(*BOUNDARY_LAYER)
    area = cell.dbbox_per_layer(boundary) if boundary is not None else kdb.DBox()
    if area.empty():
        sys.exit(f"{cell.name} has no placement boundary")
    for row in range(int(area.height() / 0.2)):
        for column in range(int(area.width() / 0.2)):
            box = shape.moved(kdb.DVector(area.left + 0.05 + column * 0.2, area.bottom + 0.05 + row * 0.2))
            search = box.enlarged(0.2, 0.2).to_itype(layout.dbu)
            if area.contains(box.p2) and kdb.RecursiveShapeIterator(layout, cell, layer, search, True).at_end():
                return box
    sys.exit(f"no free spot in {cell.name}")


def placements_of(layout, top, target):
    placements = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        for instance in layout.cell(index).each_inst():
            if placements.get(index):
                child = instance.cell_index
                placements[child] = placements.get(child, 0) + placements[index] * instance.size()
    return placements.get(target, 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("out")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    path = lambda name: os.path.join(arguments.out, name)

    layout = kdb.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    dbu = layout.dbu

    shutil.copyfile(arguments.gds, path("copy.gds"))

    # one logic cell moved along its row
    instance = logic_instance_near_center(layout, top)
    shift = kdb.Trans(round(SITES_MOVED * SITE_UM / dbu), 0)
    origin = instance.trans.disp.to_dtype(dbu)
    instance.transform(shift)
    layout.write(path("moved.gds"))
    instance.transform(shift.inverted())
    print(f"moved.gds: {instance.cell.name} at {origin} moved {SITES_MOVED} sites ({SITES_MOVED * SITE_UM:.2f} um) east")

    # one GatPoly square added to the definition of that cell type
    gate_poly = layout.layer(5, 0)
    cell = instance.cell
    square = free_spot_in_cell(layout, cell, gate_poly, kdb.DBox(0, 0, 0.1, 0.1))
    added = cell.shapes(gate_poly).insert(square)
    layout.write(path("cell.gds"))
    cell.shapes(gate_poly).erase(added)
    count = placements_of(layout, top, cell.cell_index())
    print(f"cell.gds: GatPoly square {square} added to {cell.name}, {count} placements")

    # one Metal2 rectangle added at the top level, where it touches no other Metal2
    metal2 = layout.layer(10, 0)
    box = free_spot(layout, top, metal2, kdb.DBox(0, 0, 0.2, 2.0))
    added = top.shapes(metal2).insert(box)
    layout.write(path("metal2.gds"))
    top.shapes(metal2).erase(added)
    print(f"metal2.gds: Metal2 rectangle {box} added to {top.name}")

    # one label of a macro subcell renamed, on a layer below Metal1
    text_layer = layout.find_layer(*TEXT_LAYER)
    labelled = None
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or text_layer is None:
            continue
        labels = [shape for shape in cell.shapes(text_layer).each(kdb.Shapes.STexts)]
        if labels:
            labelled = (cell, labels[0])
            break
    if labelled is None:
        sys.exit(f"no label on layer {TEXT_LAYER[0]}/{TEXT_LAYER[1]} below the top cell")
    cell, label = labelled
    original = label.text_string
    label.text_string = original + "_renamed"
    layout.write(path("label.gds"))
    label.text_string = original
    count = placements_of(layout, top, cell.cell_index())
    print(f"label.gds: label {original} of {cell.name} renamed, {count} placements")

    # top cell renamed
    name = top.name
    top.name = name + "_renamed"
    layout.write(path("renamed.gds"))
    top.name = name
    print(f"renamed.gds: top cell {name} renamed")

    # first megabyte only
    with open(arguments.gds, "rb") as source, open(path("truncated.gds"), "wb") as target:
        target.write(source.read(1 << 20))
    print("truncated.gds: first 1 MB of the file")


if __name__ == "__main__":
    main()
