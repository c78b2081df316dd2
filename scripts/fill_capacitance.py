#!/usr/bin/env python3
"""Capacitance that metal fill can add to a signal wire, from the kit's interconnect
stack (its ITF file: each layer's thickness and each dielectric's permittivity).

For a wire of the layer's least width, alone over the substrate, it solves the
two-dimensional field (Laplace's equation, finite differences on a 20 nm grid, the
capacitance from the field energy) once as it is and then with grounded fill around it:
fill on its own layer from a distance d on both sides out to the edge of the field, 12 um
from the wire's centre (room for at least one widest fill tile, 5 um, MnFil.a2), with
solid fill on the layers just below and just above ('all'), and once more with the fill
on those layers also kept the distance d from the wire in plan view ('kept'). Grounded,
solid fill is taken as the most that fill can add (floating tiles with gaps add less),
so the difference bounds the capacitance per um that chip fill at distance d can add to
the block's wire on that layer. It prints fF/um for each layer and distance, with the
sides and the layers above and below apart.

    python3 scripts/fill_capacitance.py --itf $PDK_ROOT/ihp-sg13g2/libs.tech/parasitics/itf/sg13g2_typ.itf \
        --distances 0.42 1.0 2.0 3.0 5.0 --csv OUT.csv

It fails (exit 1) on an ITF that it cannot read (a layer of the stack missing, a
conductor thicker than the dielectric that holds it), on a distance that leaves no
widest tile inside the field, and on a solve that does not converge.
"""
import argparse
import csv
import multiprocessing
import re
import sys

import numpy as np

EPS0_FF_PER_UM = 8.8541878e-3  # fF/um
STACK = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
GRID_UM = 0.02
HALF_WIDTH_UM = 12.0
ABOVE_TOP_UM = 6.0
FILL_WIDTH_UM = 5.0  # MnFil.a2, the widest Metal fill tile


class Failure(Exception):
    pass


def read_itf(path):
    """Layers bottom up: (kind, name, thickness, permittivity or None, least width)."""
    entries = []
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(DIELECTRIC|CONDUCTOR)\s+(\w+)\s*\{([^}]*)\}", line)
            if not match:
                continue
            kind, name, body = match.groups()
            fields = dict(re.findall(r"(\w+)\s*=\s*([-\w.]+)", body))
            try:
                thickness = float(fields["THICKNESS"])
                er = float(fields["ER"]) if kind == "DIELECTRIC" else None
                wmin = float(fields["WMIN"]) if kind == "CONDUCTOR" else None
            except (KeyError, ValueError) as error:
                raise Failure(f"{path}: {kind} {name}: {error}")
            entries.append((kind, name, thickness, er, wmin))
    if not entries:
        raise Failure(f"{path}: no layers")
    return list(reversed(entries))


def stack_heights(entries):
    """Each conductor's bottom, top (um) and least width, and the dielectric layers
    (bottom, top, er), from the substrate up.

    The ITF lists layers from the top down; a conductor sits on the dielectric listed
    below it and is embedded in the dielectric or dielectrics listed above it."""
    z = 0.0
    dielectrics = []
    conductors = {}
    embedded = None
    for kind, name, thickness, er, wmin in entries:
        if kind == "CONDUCTOR":
            if embedded is not None:
                raise Failure(f"{name} starts inside {embedded[0]}")
            conductors[name] = (z, z + thickness, wmin)
            embedded = (name, z + thickness)
        else:
            dielectrics.append((z, z + thickness, er))
            z += thickness
            if embedded is not None and z + 1e-9 >= embedded[1]:
                embedded = None
    if embedded is not None:
        raise Failure(f"{embedded[0]} sticks out of the stack")
    for name in STACK:
        if name not in conductors:
            raise Failure(f"the ITF has no conductor {name}")
    return conductors, dielectrics, z


def solve(masks, er_rows, tolerance=1e-7, limit=40000):
    """Potential with the wire at 1 and grounds at 0; returns the capacitance in fF/um.

    masks: (wire, ground) boolean arrays (rows are heights); the bottom row is the
    substrate (ground). Sides and top are open (no flux). Conjugate gradients on the
    free nodes, matrix-free."""
    wire, ground = masks
    rows, cols = wire.shape
    # permittivity on vertical faces between row i and i+1 and on horizontal faces in row i
    ev = 0.5 * (er_rows[:-1] + er_rows[1:])[:, None] * np.ones((1, cols))
    eh = er_rows[:, None] * np.ones((1, cols - 1))
    fixed = wire | ground
    fixed[0, :] = True
    free = ~fixed
    phi0 = np.where(wire, 1.0, 0.0)

    def apply(phi):
        out = np.zeros_like(phi)
        d = phi[1:, :] - phi[:-1, :]
        out[:-1, :] -= ev * d
        out[1:, :] += ev * d
        d = phi[:, 1:] - phi[:, :-1]
        out[:, :-1] -= eh * d
        out[:, 1:] += eh * d
        return -out  # the discrete operator -div(eps grad), positive definite on free nodes

    b = -apply(phi0)
    b[~free] = 0.0
    x = np.zeros_like(phi0)
    r = b.copy()
    p = r.copy()
    rr = float((r * r).sum())
    start = rr
    for _ in range(limit):
        ap = apply(p)
        ap[~free] = 0.0
        alpha = rr / float((p * ap).sum())
        x += alpha * p
        r -= alpha * ap
        new = float((r * r).sum())
        if new <= tolerance * tolerance * start:
            break
        p = r + (new / rr) * p
        rr = new
    else:
        raise Failure("the field solve did not converge")
    phi = phi0 + x
    energy = (ev * (phi[1:, :] - phi[:-1, :]) ** 2).sum() + (eh * (phi[:, 1:] - phi[:, :-1]) ** 2).sum()
    return EPS0_FF_PER_UM * energy


def capacitances(conductors, dielectrics, layer, distances, substrate_um):
    bottom, top, width = conductors[layer]
    index = STACK.index(layer)
    below = STACK[index - 1] if index > 0 else None
    above = STACK[index + 1] if index + 1 < len(STACK) else None
    z_top = (conductors[above][1] if above else top) + ABOVE_TOP_UM
    zs = np.arange(substrate_um, z_top, GRID_UM) + GRID_UM / 2
    zs[0] = substrate_um
    xs = np.arange(-HALF_WIDTH_UM, HALF_WIDTH_UM, GRID_UM) + GRID_UM / 2
    er_rows = np.ones(len(zs))
    for low, high, er in dielectrics:
        er_rows[(zs >= low) & (zs < high)] = er
    Z, X = np.meshgrid(zs, xs, indexing="ij")
    in_layer = (Z >= bottom) & (Z <= top)
    wire = in_layer & (np.abs(X) <= width / 2)
    if not wire.any():
        raise Failure(f"{layer}: the grid misses the wire")

    def plane(name):
        if name is None:
            return np.zeros_like(wire)
        low, high, _ = conductors[name]
        return (Z >= low) & (Z <= high)

    planes = plane(below) | plane(above)
    alone = solve((wire, np.zeros_like(wire)), er_rows)
    with_planes = solve((wire, planes), er_rows)
    rows = []
    for d in distances:
        if width / 2 + d + FILL_WIDTH_UM > HALF_WIDTH_UM:
            raise Failure(f"{layer}: fill at {d} um leaves less than {FILL_WIDTH_UM} um of it "
                          f"inside the {HALF_WIDTH_UM} um half-width of the field")
        outside = np.abs(X) >= width / 2 + d
        sides = in_layer & outside
        with_sides = solve((wire, sides), er_rows)
        with_all = solve((wire, sides | planes), er_rows)
        # fill kept the same distance, in plan view, from the wire on the layers below and above too
        with_kept = solve((wire, sides | (planes & outside)), er_rows)
        rows.append({"layer": layer, "width_um": width, "distance_um": d, "alone_ff_um": alone,
                     "sides_ff_um": with_sides - alone, "above_below_ff_um": with_planes - alone,
                     "all_ff_um": with_all - alone, "kept_ff_um": with_kept - alone})
    return rows


def one_layer(job):
    conductors, dielectrics, layer, distances, substrate = job
    try:
        return capacitances(conductors, dielectrics, layer, distances, substrate)
    except Failure as error:
        return str(error)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--itf", required=True)
    parser.add_argument("--distances", type=float, nargs="+", required=True)
    parser.add_argument("--layers", nargs="+", default=list(STACK[:-1]))
    parser.add_argument("--substrate", type=float,
                        help="height of the ground below (um); the top of Activ, the silicon surface, by default")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--jobs", type=int, default=6, help="layers solved at once")
    args = parser.parse_args()
    try:
        conductors, dielectrics, height = stack_heights(read_itf(args.itf))
        if args.substrate is None:
            if "Activ" not in conductors:
                raise Failure("the ITF has no Activ to take the silicon surface from")
            args.substrate = conductors["Activ"][1]
        for layer in args.layers:
            if layer not in conductors:
                raise Failure(f"no layer {layer} in the ITF")
        rows = []
        jobs = [(conductors, dielectrics, layer, args.distances, args.substrate) for layer in args.layers]
        with multiprocessing.Pool(min(args.jobs, len(jobs))) as pool:
            for result in pool.map(one_layer, jobs):
                if isinstance(result, str):
                    raise Failure(result)
                rows += result
    except (Failure, OSError) as error:
        print(f"fill_capacitance: FAIL: {error}", file=sys.stderr)
        return 1
    with open(args.csv, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        for row in rows:
            writer.writerow({k: (f"{v:.4f}" if isinstance(v, float) else v) for k, v in row.items()})
    print("layer      width  d(um)  alone  +sides  +above/below  +all   +kept  (fF/um)")
    for row in rows:
        print(f"{row['layer']:10} {row['width_um']:5.2f} {row['distance_um']:5.2f} {row['alone_ff_um']:6.4f} "
              f"{row['sides_ff_um']:7.4f} {row['above_below_ff_um']:12.4f} {row['all_ff_um']:6.4f} "
              f"{row['kept_ff_um']:6.4f}")
    for name in STACK:
        low, high, _ = conductors[name]
        print(f"  {name}: {low:.3f} to {high:.3f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
