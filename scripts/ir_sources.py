#!/usr/bin/env python3
"""Feed points of the supply grids.

Without a subcommand: the vias by which the top's grid lands on a hardened
block's supply pins. With 'bumps': the points at which the top's bumps feed
its M9 straps, written as the sign-off configuration's power sources.
"""

import argparse
import re
import sys


def block_size(lef, name):
    with open(lef) as stream:
        text = stream.read()
    found = re.search(rf"MACRO\s+{name}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not found:
        raise SystemExit(f"error: {lef} has no size for {name}")
    return float(found[1]), float(found[2])


def via_sizes(text, lower, upper):
    """Vias that join the two layers, with the side of their cut array in DEF units."""
    sizes = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    if not section:
        return sizes
    for body in re.findall(r"^\s*-\s+(.*?);\s*$", section[1], re.S | re.M):
        name = body.split()[0]
        layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", body)
        if layers and {layers[1], layers[2]} == {lower, upper}:
            cut = [int(value) for value in re.search(r"CUTSIZE (\d+) (\d+)", body).groups()]
            space = [int(value) for value in re.search(r"CUTSPACING (\d+) (\d+)", body).groups()]
            rows, columns = (int(value) for value in re.search(r"ROWCOL (\d+) (\d+)", body).groups())
            sizes[name] = max(columns * cut[0] + (columns - 1) * space[0], rows * cut[1] + (rows - 1) * space[1])
            continue
        rects = re.findall(r"RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
        if {lower, upper} <= {rect[0] for rect in rects}:
            cuts = [rect for rect in rects if rect[0] not in (lower, upper)]
            xs = [int(value) for rect in cuts for value in (rect[1], rect[3])]
            ys = [int(value) for rect in cuts for value in (rect[2], rect[4])]
            sizes[name] = max(max(xs) - min(xs), max(ys) - min(ys))
    return sizes


def plan_values(path, names):
    with open(path) as stream:
        text = stream.read()
    values = {}
    for name in names:
        found = re.search(rf"^set {name} ([-\d.]+)\s*$", text, re.M)
        if not found:
            raise SystemExit(f"error: {path} sets no {name}")
        values[name] = float(found[1])
    return values


def first_site(length, pitch):
    """First bump site along an edge, as plan_bump_first in flow/plan.tcl."""
    sites = int(length // pitch)
    return (length - (sites - 1) * pitch) / 2.0


def straps(text, units, layer):
    """Straight stripes of each supply net on one layer: (centre, width, low, high), with the
    centre across the stripe and low and high along it, in microns."""
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not special:
        raise SystemExit("error: the DEF has no special nets")
    found = {}
    net = None
    for line in special[1].splitlines():
        start = re.match(r"^\s*-\s+(\S+)", line)
        if start:
            net = start[1]
        wire = re.search(rf"(?:ROUTED|NEW) {layer} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
        if not wire or net is None:
            continue
        width = int(wire[1]) / units
        x0, y0 = int(wire[2]), int(wire[3])
        x1 = x0 if wire[4] == "*" else int(wire[4])
        y1 = y0 if wire[5] == "*" else int(wire[5])
        if x0 == x1:
            shape = (x0 / units, width, min(y0, y1) / units, max(y0, y1) / units, "vertical")
        elif y0 == y1:
            shape = (y0 / units, width, min(x0, x1) / units, max(x0, x1) / units, "horizontal")
        else:
            continue
        found.setdefault(net, []).append(shape)
    return found


def bumps(argv):
    parser = argparse.ArgumentParser(prog="ir_sources.py bumps", description="bump feed points of the top")
    parser.add_argument("--def", dest="def_file", required=True, help="a DEF of the top with its grid")
    parser.add_argument("--plan", required=True, help="flow/plan.tcl")
    parser.add_argument("--out", required=True, help="TOML file of the power sources")
    args = parser.parse_args(argv)

    plan = plan_values(args.plan, ["plan_bump_pitch", "plan_bump_pad"])
    pitch, pad = plan["plan_bump_pitch"], plan["plan_bump_pad"]
    with open(args.def_file) as stream:
        text = stream.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)[1])
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    width, height = int(die[3]) / units, int(die[4]) / units
    top = straps(text, units, "M9")
    below = straps(text, units, "M8")

    # Each pad feeds the M9 straps of its rail that lie wholly under it, at
    # every crossing with an M8 strap of the rail that also lies under it.
    sites = {"VDD": [], "VSS": []}
    for column in range(int(width // pitch)):
        for row in range(int(height // pitch)):
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            sites[net].append((first_site(width, pitch) + column * pitch,
                               first_site(height, pitch) + row * pitch))
    points = {}
    status = 0
    slack = 1e-6
    for net, centres in sites.items():
        points[net] = []
        columns = [s for s in top.get(net, []) if s[4] == "vertical"]
        rows = [s for s in below.get(net, []) if s[4] == "horizontal"]
        for x, y in centres:
            low_x, high_x, low_y, high_y = x - pad / 2, x + pad / 2, y - pad / 2, y + pad / 2
            under = [c for c in columns if c[0] - c[1] / 2 >= low_x - slack and c[0] + c[1] / 2 <= high_x + slack
                     and c[2] <= low_y and c[3] >= high_y]
            across = [r for r in rows if r[0] - r[1] / 2 >= low_y - slack and r[0] + r[1] / 2 <= high_y + slack
                      and r[2] <= low_x and r[3] >= high_x]
            if len(under) < 2 or not across:
                print(f"error: the {net} bump at ({x:.3f}, {y:.3f}) has {len(under)} M9 and {len(across)} M8 "
                      f"straps of its rail under its pad")
                status = 1
                continue
            points[net].extend((c[0], r[0]) for c in under for r in across)

    with open(args.out, "w") as stream:
        stream.write(f"# bump feed points of ftu_top, written by scripts/ir_sources.py bumps: {pad:g} um pads "
                     f"on one {pitch:g} um array, the rails alternating\n")
        stream.write("[power]\n")
        for net in ("VDD", "VSS"):
            stream.write(f"sources.{net} = [\n")
            for x, y in sorted(set(points[net])):
                stream.write(f'  ["M9", {x:.3f}, {y:.3f}],\n')
            stream.write("]\n")
    for net in ("VDD", "VSS"):
        print(f"{net}: {len(sites[net])} bumps, {len(set(points[net]))} feed points")
    return status


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "bumps":
        return bumps(sys.argv[2:])
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the top's final DEF")
    parser.add_argument("--lef", required=True, help="the block's LEF view")
    parser.add_argument("--block", required=True, help="master name of the block")
    parser.add_argument("--instance", required=True, help="the copy whose feed points are taken")
    parser.add_argument("--layers", nargs=2, default=["M5", "M6"], help="the block's pin layer and the layer above")
    parser.add_argument("--out", required=True, help="prefix; NET.points is written for each supply net")
    args = parser.parse_args()

    with open(args.def_file) as stream:
        text = stream.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)[1])
    width, height = block_size(args.lef, args.block)
    placed = re.search(rf"^\s*-\s+{re.escape(args.instance)}\s+{args.block}\s+\+\s+(?:FIXED|PLACED)\s+"
                       rf"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text, re.M)
    if not placed:
        raise SystemExit(f"error: {args.instance} ({args.block}) is not placed in {args.def_file}")
    origin_x, origin_y = int(placed[1]) / units, int(placed[2]) / units
    orientation = placed[3]
    if orientation not in ("N", "FN"):
        raise SystemExit(f"error: orientation {orientation} of {args.instance} is not handled")

    sizes = via_sizes(text, *args.layers)
    if not sizes:
        raise SystemExit(f"error: no via between {args.layers[0]} and {args.layers[1]} in {args.def_file}")
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)[1]
    points = {}
    net = None
    for line in special.splitlines():
        start = re.match(r"^\s*-\s+(\S+)", line)
        if start:
            net = start[1]
            points[net] = []
            continue
        via = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;?\s*$", line)
        if not via or via[3] not in sizes:
            continue
        x, y = int(via[1]) / units - origin_x, int(via[2]) / units - origin_y
        if not (0 <= x <= width and 0 <= y <= height):
            continue
        if orientation == "FN":
            x = width - x
        points[net].append((x, y, sizes[via[3]] / units))

    status = 0
    for net, found in points.items():
        if not found:
            continue
        with open(f"{args.out}{net}.points", "w") as stream:
            for x, y, size in sorted(found):
                stream.write(f"{x:.4f} {y:.4f} {size:.4f}\n")
        print(f"{net}: {len(found)} feed points on {args.instance}")
    if len([net for net, found in points.items() if found]) < 2:
        print("error: feed points were found for fewer than two supply nets")
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
