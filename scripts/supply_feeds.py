#!/usr/bin/env python3
import argparse
import re
import sys


def straps(path, layer):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"{path}: no SPECIALNETS section")
    found = {}
    for statement in section.group(0).split(";"):
        name = re.match(r"\s*-\s+(\S+)", statement)
        if not name:
            continue
        pattern = rf"{layer}\s+\d+\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)"
        for x0, y0, x1, y1 in re.findall(pattern, statement):
            if x0 == x1:
                found.setdefault(name.group(1), []).append(
                    (int(x0) / units, int(y0) / units, int(y1) / units))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pitch", type=float, required=True, help="TopMetal2 strap pitch of each net, um")
    parser.add_argument("--layer", default="TopMetal1")
    parser.add_argument("--nets", nargs=2, default=["VDD", "VSS"])
    args = parser.parse_args()

    found = straps(args.def_file, args.layer)
    lines = []
    for index, net in enumerate(args.nets):
        if net not in found:
            raise SystemExit(f"no {args.layer} straps on {net}")
        # TopMetal2 straps: the first VDD strap half a pitch up, each VSS strap half a pitch later
        bottom = min(s[1] for s in found[net])
        top = max(s[2] for s in found[net])
        y = bottom + args.pitch / 2 + index * args.pitch / 2
        rows = []
        while y < top:
            rows.append(y)
            y += args.pitch
        points = [(x, y) for x, low, high in sorted(found[net]) for y in rows if low <= y <= high]
        lines.append(f"# {net}: {len(found[net])} straps, {len(rows)} TopMetal2 straps, {len(points)} points")
        lines.append(f"sources.{net} = [")
        lines.extend(f'    ["{args.layer}", {x:.2f}, {y:.2f}],' for x, y in points)
        lines.append("]")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
